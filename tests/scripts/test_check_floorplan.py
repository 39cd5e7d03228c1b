import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_floorplan.py"
CONFIG = """export SRAM_MACROS =
export DIE_AREA = 0 0 379.885 154.354
export CORE_AREA = 2.052 2.160 377.838 152.280
export PLACE_DENSITY = 0.65
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAIN_MAX = 900
"""


def run(tmp_path, die, config=CONFIG, sections=("COMPONENTS", "PINS", "NETS"), options=()):
    platform = tmp_path / "platform"
    (platform / "lef").mkdir(parents=True)
    (platform / "lef" / "asap7sc7p5t_28_R_1x_test.lef").write_text("")
    settings = tmp_path / "config.mk"
    settings.write_text(config)
    # Bottom and top rows of the frozen core, 6,959 sites wide
    design = tmp_path / "placed.def"
    design.write_text("\n".join([
        "VERSION 5.8 ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( %d %d ) ( %d %d ) ;" % die,
        "ROW ROW_0 asap7sc7p5t 2052 2160 FS DO 6959 BY 1 STEP 54 0 ;",
        "ROW ROW_555 asap7sc7p5t 2052 152010 N DO 6959 BY 1 STEP 54 0 ;",
    ] + ["%s 0 ;\nEND %s" % (section, section) for section in sections] + ["END DESIGN"]) + "\n")
    return subprocess.run([sys.executable, str(SCRIPT), str(design), "--config", str(settings), "--platform", str(platform), *options],
                          capture_output=True, text=True)


def test_frozen_outline_passes(tmp_path):
    result = run(tmp_path, (0, 0, 379885, 154354))
    assert "PASS  die" in result.stdout
    assert "PASS  core" in result.stdout
    assert "PASS  floorplan setting" in result.stdout


def test_moved_die_fails(tmp_path):
    result = run(tmp_path, (0, 0, 380000, 154354))
    assert result.returncode == 1
    assert "FAIL  die" in result.stdout


def test_utilization_setting_fails(tmp_path):
    config = CONFIG.replace("export DIE_AREA", "export CORE_UTILIZATION = 62\nexport DIE_AREA")
    result = run(tmp_path, (0, 0, 379885, 154354), config)
    assert result.returncode == 1
    assert "FAIL  floorplan setting" in result.stdout


def test_missing_section_fails(tmp_path):
    result = run(tmp_path, (0, 0, 379885, 154354), sections=("COMPONENTS", "PINS"))
    assert result.returncode != 0
    assert "no NETS section" in result.stderr


def test_five_engine_outline_fails_as_eight(tmp_path):
    result = run(tmp_path, (0, 0, 379885, 154354), options=("--outline", "eight"))
    assert result.returncode == 1
    assert "FAIL  die" in result.stdout
    assert "FAIL  floorplan setting" in result.stdout


def test_included_settings_are_read(tmp_path):
    (tmp_path / "base.mk").write_text(CONFIG)
    config = "include $(dir $(lastword $(MAKEFILE_LIST)))base.mk\nexport SCAN_CHAIN_MAX = 900\n"
    result = run(tmp_path, (0, 0, 379885, 154354), config)
    assert "PASS  floorplan setting" in result.stdout
