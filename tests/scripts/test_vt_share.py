import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "vt_share.py"


def write_def(path, masters):
    lines = ["VERSION 5.8 ;", "COMPONENTS %d ;" % len(masters)]
    for index, master in enumerate(masters):
        lines.append("    - cell%d %s + PLACED ( 0 0 ) N ;" % (index, master))
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_passes_at_the_limit(tmp_path):
    design = tmp_path / "good.def"
    write_def(design, ["NAND2xp33_ASAP7_75t_R"] * 3 + ["INVx1_ASAP7_75t_SL"] + ["TAPCELL_ASAP7_75t_L"] * 5)
    result = run(design)
    assert result.returncode == 0, result.stdout
    assert "SLVT 25.0%" in result.stdout


def test_fails_above_the_limit(tmp_path):
    design = tmp_path / "bad.def"
    write_def(design, ["NAND2xp33_ASAP7_75t_R"] * 2 + ["INVx1_ASAP7_75t_SL"] + ["FILLERxp5_ASAP7_75t_R"] * 9)
    result = run(design)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_fails_without_components(tmp_path):
    design = tmp_path / "empty.def"
    design.write_text("VERSION 5.8 ;\nEND DESIGN\n")
    assert run(design).returncode != 0
