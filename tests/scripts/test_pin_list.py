import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "pin_list.py"

PIN = """    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( {x} {y} ) N ;"""


def write_def(path, pins, die="( 0 0 ) ( 379885 154354 )"):
    lines = ["VERSION 5.8 ;", "DIEAREA %s ;" % die, "PINS %d ;" % len(pins)]
    for name, x, y in pins:
        lines.append(PIN.format(name=name, x=x, y=y))
    lines += ["END PINS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


PINS = [("hub_in_valid", 42, 83676), ("tunnel_in_valid", 379843, 83676)]


def test_same_layout_passes(tmp_path):
    layout = tmp_path / "old.def"
    listed = tmp_path / "pins.txt"
    write_def(layout, PINS)
    assert run(layout, "--write", listed).returncode == 0
    result = run(layout, "--compare", listed)
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


def compare_with(tmp_path, pins, die="( 0 0 ) ( 379885 154354 )"):
    listed = tmp_path / "pins.txt"
    old = tmp_path / "old.def"
    new = tmp_path / "new.def"
    write_def(old, PINS)
    write_def(new, pins, die)
    run(old, "--write", listed)
    return run(new, "--compare", listed)


def test_moved_pin_fails(tmp_path):
    result = compare_with(tmp_path, [PINS[0], ("tunnel_in_valid", 379843, 83460)])
    assert result.returncode == 1
    assert "moved or changed: tunnel_in_valid" in result.stdout


def test_other_outline_fails(tmp_path):
    assert compare_with(tmp_path, PINS, die="( 0 0 ) ( 379885 160000 )").returncode == 1


def test_missing_pins_section_fails(tmp_path):
    layout = tmp_path / "empty.def"
    layout.write_text("VERSION 5.8 ;\nDIEAREA ( 0 0 ) ( 10 10 ) ;\nEND DESIGN\n")
    assert run(layout, "--compare", tmp_path / "pins.txt").returncode != 0
