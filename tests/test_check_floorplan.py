# -----------------------------------------------------------------------------
# test_check_floorplan.py : floorplan check on good and faulty layouts
# -----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"


# The small layouts hold a handful of cells, so they are judged as before
# the freeze unless a test asks for the frozen band.
def run_check(def_file, tmp_path, frozen=False):
    report = tmp_path / "floorplan.txt"
    targets = (ROOT / "scripts" / "floorplan_targets.toml").read_text()
    targets = targets.replace("frozen      = true", f"frozen      = {str(frozen).lower()}")
    targets_file = tmp_path / "targets.toml"
    targets_file.write_text(targets)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--def", str(def_file),
         "--config", str(CASES / "config.mk"),
         "--targets", str(targets_file),
         "--report", str(report)],
        capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_good_layout_passes(tmp_path):
    status, output = run_check(CASES / "placed_good.def", tmp_path)
    assert status == 0, output
    assert output.rstrip().endswith("FLOORPLAN PASS")
    assert "4 chains from the netlist trace, lengths 2, 2, 2, 2" in output


def test_rotated_sram_and_clock_pin_fail(tmp_path):
    status, output = run_check(CASES / "placed_bad.def", tmp_path)
    assert status == 1, output
    assert "u_sum_ram1 in the north row is R180, not R0" in output
    assert "clk is on the south edge, not the north" in output
    assert "FLOORPLAN FAIL (2 missed)" in output
    assert (tmp_path / "floorplan.txt").read_text() == output


def test_missing_layout_fails(tmp_path):
    status, output = run_check(tmp_path / "absent.def", tmp_path)
    assert status == 2
    assert "could not run" in output


def test_truncated_layout_fails(tmp_path):
    text = (CASES / "placed_good.def").read_text()
    truncated = tmp_path / "truncated.def"
    truncated.write_text(text[:text.index("END NETS")])
    status, output = run_check(truncated, tmp_path)
    assert status == 2
    assert "could not run" in output


def test_sparse_layout_misses_the_frozen_band(tmp_path):
    status, output = run_check(CASES / "placed_good.def", tmp_path, frozen=True)
    assert status == 1, output
    assert "FAIL  utilization" in output
