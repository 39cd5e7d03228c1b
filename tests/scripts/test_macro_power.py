import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "macro_power.py"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"


def run(tmp_path, top_up, powers):
    config = tmp_path / "block.toml"
    config.write_text("[power]\nmacro_mw.fakeram_256x64 = %s\n" % top_up)
    instances = tmp_path / "instances.tsv"
    lines = [HEADER, "u_logic\tNAND2xp33_ASAP7_75t_R\t0\t0\t0\t0.00001\n"]
    for index, power in enumerate(powers):
        lines.append("u_ram%d.u_macro\tfakeram_256x64\t0\t0\t0\t%s\n" % (index, power))
    instances.write_text("".join(lines))
    return subprocess.run([sys.executable, str(SCRIPT), "--config", str(config), "--instances", str(instances),
                           "fakeram_256x64=4.0"], capture_output=True, text=True)


def test_top_up_reaches_the_figure(tmp_path):
    assert run(tmp_path, 0.1, [0.00393, 0.00397]).returncode == 0


def test_instance_below_the_figure_fails(tmp_path):
    result = run(tmp_path, 0.05, [0.00393, 0.00397])
    assert result.returncode == 1
    assert "below" in result.stdout


def test_no_instances_fails(tmp_path):
    assert run(tmp_path, 0.1, []).returncode == 1
