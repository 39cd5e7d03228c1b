import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "route_gate.py"
CLOCKS = """corner  setup wns  setup tns  hold wns  hold tns (ps)
slow          %s        0.0      16.9       0.0
fast        156.5        0.0       %s       0.0
"""


def run(tmp_path, setup, hold, violations):
    clocks = tmp_path / "clocks.txt"
    clocks.write_text(CLOCKS % (setup, hold))
    drc = tmp_path / "drc.rpt"
    drc.write_text("violation type: Short\n\tsrcs: net:a net:b\n" * violations)
    return subprocess.run([sys.executable, str(SCRIPT), "--clocks", str(clocks), "--drc", str(drc)],
                          capture_output=True, text=True)


def test_clean_route_passes(tmp_path):
    assert run(tmp_path, "7.8", "4.8", 0).returncode == 0


def test_negative_setup_fails(tmp_path):
    assert run(tmp_path, "-0.3", "4.8", 0).returncode == 1


def test_negative_hold_fails(tmp_path):
    assert run(tmp_path, "7.8", "-1.0", 0).returncode == 1


def test_router_violation_fails(tmp_path):
    result = run(tmp_path, "7.8", "4.8", 1)
    assert result.returncode == 1
    assert "1 violations" in result.stdout


def test_missing_corner_fails(tmp_path):
    clocks = tmp_path / "clocks.txt"
    clocks.write_text("corner  setup wns\n")
    drc = tmp_path / "drc.rpt"
    drc.write_text("")
    result = subprocess.run([sys.executable, str(SCRIPT), "--clocks", str(clocks), "--drc", str(drc)])
    assert result.returncode == 1
