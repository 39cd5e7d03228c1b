import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_views.py"

# name, side, whether the timing view gives it an arc
PORTS = [
    ("core_clk", "south", True),
    ("hub_in_valid", "west", True),
    ("hub_in_sop", "west", False),
    ("tunnel_out_data[0]", "east", True),
    ("tunnel_out_data[1]", "east", True),
    ("tunnel_in_bytes[0]", "east", False),
    ("tunnel_out_credit[5]", "east", False),
    ("tunnel_out_credit[6]", "east", False),
    ("tunnel_out_credit[7]", "east", False),
    ("ring_in_data", "north", True),
    ("scan_in[0]", "south", True),
    ("scan_en", "south", False),
    ("test_mode", "south", False),
]
WIDTH, HEIGHT = 20.0, 10.0


def point(side, index):
    along = 1.0 + 0.5 * index
    return {"west": (0.0, along), "east": (WIDTH, along), "south": (along, 0.0), "north": (along, HEIGHT)}[side]


def write_def(path, ports):
    lines = ["VERSION 5.8 ;", "DESIGN block ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (WIDTH * 1000, HEIGHT * 1000), "PINS %d ;" % (len(ports) + 1)]
    for index, (name, side, _) in enumerate(ports):
        x, y = point(side, index)
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL\n"
                     "      + PORT + LAYER M4 ( -9 -9 ) ( 9 9 ) + PLACED ( %d %d ) N ;" % (name, name, x * 1000, y * 1000))
    lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;")
    lines += ["END PINS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_lef(path, ports, width=WIDTH):
    lines = ["VERSION 5.8 ;", "MACRO block", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  SIZE %.3f BY %.3f ;" % (width, HEIGHT)]
    for index, (name, side, _) in enumerate(ports):
        x, y = point(side, index)
        lines += ["  PIN %s" % name, "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER M4 ;",
                  "        RECT %.3f %.3f %.3f %.3f ;" % (x - 0.009, y - 0.009, x + 0.009, y + 0.009),
                  "    END", "  END %s" % name]
    lines += ["  PIN VDD", "    USE POWER ;", "    PORT", "      LAYER M9 ;", "        RECT 0 0 20 1 ;", "    END", "  END VDD"]
    lines += ["END block", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


def write_liberty(path, ports):
    lines = ["library (block_slow) {", "  time_unit : \"1ps\" ;", "  /* one cell */", "  cell (block) {"]
    for name, _, arc in ports:
        if name.startswith("tunnel_out_data"):
            continue
        lines.append("    pin (\"%s\") {" % name)
        lines.append("      direction : input ;")
        if arc and name != "core_clk":
            lines += ["      timing () {", "        related_pin : \"core_clk\" ;", "        timing_type : setup_rising ;",
                      "        rise_constraint (scalar) { values (\"12.0\") ; }", "      }"]
        lines.append("    }")
    lines += ["    bus (tunnel_out_data) {", "      bus_type : bus2 ;", "      direction : output ;"]
    for bit in (0, 1):
        arc = dict((name, arc) for name, _, arc in ports)["tunnel_out_data[%d]" % bit]
        lines.append("      pin (tunnel_out_data[%d]) {" % bit)
        if arc:
            lines += ["        timing () {", "          related_pin : \"core_clk\" ;", "          timing_type : rising_edge ;", "        }"]
        lines.append("      }")
    lines += ["    }", "  }", "}"]
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, ports=PORTS, lef_ports=None, lef_width=WIDTH, liberty_ports=None, skip=(), options=()):
    files = {"def": tmp_path / "block.def", "lef": tmp_path / "block.lef", "liberty": tmp_path / "block.lib",
             "netlist": tmp_path / "block.v"}
    write_def(files["def"], ports)
    write_lef(files["lef"], lef_ports or ports, lef_width)
    write_liberty(files["liberty"], liberty_ports or ports)
    files["netlist"].write_text("module block ();\nendmodule\n")
    for name in skip:
        files[name].unlink()
    command = [sys.executable, str(SCRIPT), "--def", str(files["def"]), "--lef", str(files["lef"]),
               "--liberty", str(files["liberty"]), "--liberty", str(files["liberty"]), *options, str(files["netlist"])]
    return subprocess.run(command, capture_output=True, text=True)


def test_matching_views_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "check_views: PASS" in result.stdout
    assert "6 of 13 ports with arcs, 7 with a stated reason" in result.stdout


def test_lef_size_off_the_die_fails(tmp_path):
    result = run(tmp_path, lef_width=21.0)
    assert result.returncode == 1
    assert "FAIL  outline" in result.stdout


def test_pin_on_another_side_fails(tmp_path):
    moved = [(name, "east" if name == "hub_in_valid" else side, arc) for name, side, arc in PORTS]
    result = run(tmp_path, lef_ports=moved)
    assert result.returncode == 1
    assert "hub_in_valid on the east edge in the LEF, the west in the DEF" in result.stdout


def test_port_without_arc_fails(tmp_path):
    cut = [(name, side, arc and name != "tunnel_out_data[1]") for name, side, arc in PORTS]
    result = run(tmp_path, liberty_ports=cut)
    assert result.returncode == 1
    assert "tunnel_out_data[1]" in result.stdout
    assert "check_views: FAIL" in result.stdout


def test_reason_without_use_fails(tmp_path):
    timed = [(name, side, arc or name == "scan_en") for name, side, arc in PORTS]
    result = run(tmp_path, liberty_ports=timed)
    assert result.returncode == 1
    assert "no port needs scan_en" in result.stdout


def test_missing_view_fails(tmp_path):
    result = run(tmp_path, skip=("netlist",))
    assert result.returncode == 1
    assert "missing or empty" in result.stdout


def test_missing_liberty_fails(tmp_path):
    result = run(tmp_path, skip=("liberty",))
    assert result.returncode == 1
    assert "check_views: FAIL" in result.stdout


def test_eight_engines_need_every_credit_bit(tmp_path):
    result = run(tmp_path, options=("--engines", "8"))
    assert result.returncode == 1
    assert "tunnel_out_credit[5]" in result.stdout
    assert "check_views: FAIL" in result.stdout


def test_eight_engines_with_timed_credit_bits_pass(tmp_path):
    timed = [(name, side, arc or name.startswith("tunnel_out_credit")) for name, side, arc in PORTS]
    result = run(tmp_path, liberty_ports=timed, options=("--engines", "8"))
    assert result.returncode == 0, result.stdout
    assert "check_views: PASS" in result.stdout
