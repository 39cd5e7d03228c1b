import gzip
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "power_groups.py"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"

CELLS = """library (cells) {
  /* two-state models, enough to classify */
  cell (INVx1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUFx2) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (NAND2x1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }
  cell (DFFx1) {
    ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
    pin (D) { direction : input; }
    pin (CLK) { direction : input; clock : true; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (ICGx1) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (ENA) { direction : input; }
    pin (CLK) { direction : input; clock : true; }
    pin (GCLK) { direction : output; }
  }
}
"""

MACRO = """library (ram) {
  cell (RAM) {
    pin (clk) { direction : input; clock : true; }
    bus (addr_in) { direction : input; }
    bus (rd_out) { direction : output; }
  }
}
"""

# instance, cell, power in W
INSTANCES = [
    ("g_engine\\[0\\].u_engine.u_ram.u_macro", "RAM", 0.004),
    ("g_engine\\[0\\].u_engine.state_q", "DFFx1", 0.0005),
    ("g_engine\\[1\\].u_engine.state_q", "DFFx1", 0.0005),
    ("u_regs.data_q", "DFFx1", 0.0005),
    ("clockgate$_1", "ICGx1", 0.0002),
    ("clkbuf_0_core_clock", "BUFx2", 0.001),
    ("clkbuf_1_macro", "BUFx2", 0.0003),
    ("_101_", "NAND2x1", 0.0001),
    ("_102_", "INVx1", 0.0001),
    ("_103_", "NAND2x1", 0.0001),
    ("_104_", "INVx1", 0.0001),
    ("hold1", "BUFx2", 0.0001),
    ("FILLER_0_1", "FILLERxp5", 0.0),
]

NETS = """NETS 12 ;
    - core_clock ( PIN core_clock ) ( clkbuf_0_core_clock A ) + USE CLOCK ;
    - clock_root ( clkbuf_0_core_clock Y ) ( g_engine\\[0\\].u_engine.state_q CLK ) ( u_regs.data_q CLK )
      ( clockgate$_1 CLK ) ( clkbuf_1_macro A ) + USE CLOCK
      + ROUTED M2 ( 100 200 ) ( 300 * )
      NEW M3 ( 300 200 ) ( * 900 ) ;
    - gated_clock ( clockgate$_1 GCLK ) ( g_engine\\[1\\].u_engine.state_q CLK ) + USE CLOCK ;
    - macro_clock ( clkbuf_1_macro Y ) ( g_engine\\[0\\].u_engine.u_ram.u_macro clk ) + USE CLOCK ;
    - enable ( PIN enable ) ( clockgate$_1 ENA ) ( _101_ A ) ( _103_ A ) + USE SIGNAL ;
    - n101 ( _101_ Y ) ( _102_ A ) + USE SIGNAL ;
    - n102 ( _102_ Y ) ( g_engine\\[0\\].u_engine.state_q D ) + USE SIGNAL ;
    - n103 ( _103_ Y ) ( u_regs.data_q D ) ( g_engine\\[0\\].u_engine.u_ram.u_macro addr_in[0] ) + USE SIGNAL ;
    - state ( g_engine\\[0\\].u_engine.state_q QN ) ( _101_ B ) ( _103_ B ) ( hold1 A ) + USE SIGNAL ;
    - n_hold ( hold1 Y ) ( g_engine\\[1\\].u_engine.state_q D ) + USE SIGNAL ;
    - data ( u_regs.data_q QN ) ( _104_ A ) + USE SIGNAL ;
    - ready ( _104_ Y ) ( PIN ready ) + USE SIGNAL ;
END NETS
"""


def write_inputs(tmp_path, instances=INSTANCES, rows=INSTANCES):
    cells = tmp_path / "cells.lib.gz"
    with gzip.open(cells, "wt") as output:
        output.write(CELLS)
    macro = tmp_path / "ram.lib"
    macro.write_text(MACRO)

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN block ;",
             "UNITS DISTANCE MICRONS 1000 ;", "COMPONENTS %d ;" % len(instances)]
    for name, cell, _ in instances:
        lines.append("    - %s %s + PLACED ( 0 0 ) N ;" % (name, cell))
    lines.append("END COMPONENTS")
    design = tmp_path / "block.def"
    design.write_text("\n".join(lines) + "\n" + NETS + "END DESIGN\n")

    table = tmp_path / "instances.tsv"
    table.write_text(HEADER + "".join("%s\t%s\t0\t0\t0\t%s\n" % (name.replace("\\", ""), cell, power)
                                      for name, cell, power in rows))
    return design, cells, macro, table


def run(design, cells, macro, table, *options):
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(design), "--liberty", str(cells),
                           "--macro-liberty", str(macro), *options, str(table)], capture_output=True, text=True)


def counts(stdout, group):
    for line in stdout.splitlines():
        if line.startswith(group + " "):
            return [int(field) for field in line[len(group):].split()[0::2]]
    raise AssertionError("no row %s in\n%s" % (group, stdout))


def test_groups_and_units(tmp_path):
    result = run(*write_inputs(tmp_path))
    assert result.returncode == 0, result.stdout

    # engine 0, engine 1, shared, total
    assert counts(result.stdout, "SRAM macros") == [1, 0, 0, 1]
    assert counts(result.stdout, "clock gates") == [0, 1, 0, 1]
    assert counts(result.stdout, "registers") == [1, 1, 1, 3]
    assert counts(result.stdout, "clock buffers and inverters") == [1, 0, 1, 2]
    assert counts(result.stdout, "combinational cells") == [2, 1, 2, 5]
    assert counts(result.stdout, "physical cells") == [0, 0, 1, 1]
    assert counts(result.stdout, "total") == [5, 3, 5, 13]
    assert "lie in engine e" in result.stdout
    assert "PASS, 13 instances, total 7.500 mW" in result.stdout


def test_fails_above_the_limit(tmp_path):
    result = run(*write_inputs(tmp_path), "--limit-mw", "7.0")
    assert result.returncode == 1
    assert "FAIL, 13 instances, total 7.500 mW, limit 7.000 mW" in result.stdout


def test_fails_on_an_instance_missing_from_the_def(tmp_path):
    rows = INSTANCES + [("_105_", "INVx1", 0.0001)]
    result = run(*write_inputs(tmp_path, rows=rows))
    assert result.returncode == 1
    assert "instance _105_ is not in the DEF" in result.stdout


def test_fails_on_a_cell_in_no_liberty(tmp_path):
    instances = [row if row[0] != "_104_" else ("_104_", "INVx9", 0.0001) for row in INSTANCES]
    result = run(*write_inputs(tmp_path, instances, instances))
    assert result.returncode == 1
    assert "cell INVx9 of _104_ is in no Liberty file" in result.stdout


def test_fails_on_a_missing_file(tmp_path):
    design, cells, macro, table = write_inputs(tmp_path)
    result = run(tmp_path / "missing.def", cells, macro, table)
    assert result.returncode == 1
    assert "missing.def" in result.stdout


def test_fails_on_an_empty_table(tmp_path):
    result = run(*write_inputs(tmp_path, rows=[]))
    assert result.returncode == 1
    assert "no instances" in result.stdout
