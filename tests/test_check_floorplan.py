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


# A grade's own targets name the base and replace its band alone.
def run_grade_check(tmp_path, grade_targets):
    base = (ROOT / "scripts" / "floorplan_targets.toml").read_text()
    (tmp_path / "base.toml").write_text(base)
    grade = tmp_path / "grade" / "targets.toml"
    grade.parent.mkdir()
    grade.write_text(grade_targets)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--def", str(CASES / "placed_good.def"),
         "--config", str(CASES / "config.mk"),
         "--targets", str(grade)],
        capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_grade_band_replaces_the_base_band(tmp_path):
    status, output = run_grade_check(
        tmp_path, 'base = "../base.toml"\n[utilization]\ntarget_pct = 0.5\nband_pct = 1.0\n')
    assert status == 0, output
    assert "PASS  utilization  0.1% (band -0.5 to 1.5% at RTL freeze)" in output
    assert "4 SRAMs, north R0, south MX, flush" in output


def test_grade_band_misses_where_the_layout_is_outside(tmp_path):
    status, output = run_grade_check(
        tmp_path, 'base = "../base.toml"\n[utilization]\ntarget_pct = 48.6\nband_pct = 3.0\n')
    assert status == 1, output
    assert "FAIL  utilization  0.1% (band 45.6 to 51.6% at RTL freeze)" in output


def test_missing_base_fails(tmp_path):
    status, output = run_grade_check(tmp_path, 'base = "../absent.toml"\n')
    assert status == 2, output
    assert "could not run" in output


def test_grade_table_unknown_to_the_base_fails(tmp_path):
    status, output = run_grade_check(tmp_path, 'base = "../base.toml"\n[utilisation]\ntarget_pct = 48.6\n')
    assert status == 2, output
    assert "[utilisation] is no table of the base" in output


def test_release21_targets_keep_the_base_apart_from_the_band():
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan
    base = check_floorplan.load_targets(ROOT / "scripts" / "floorplan_targets.toml")
    grade = check_floorplan.load_targets(ROOT / "flow" / "botda_fiber_115" / "floorplan_targets.toml")
    assert grade["utilization"]["target_pct"] == 48.6
    assert grade["utilization"]["band_pct"] == 3.0
    grade["utilization"] = base["utilization"]
    assert grade == base


# A derivative with one bank a row keeps it flush with one side only.
def run_sides_check(tmp_path, def_file, sides):
    base = (ROOT / "scripts" / "floorplan_targets.toml").read_text()
    (tmp_path / "base.toml").write_text(base.replace("frozen      = true", "frozen      = false"))
    grade = tmp_path / "grade" / "targets.toml"
    grade.parent.mkdir()
    grade.write_text(f'base = "../base.toml"\n[macros]\nflush_sides = {sides}\n')
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--def", str(def_file), "--config", str(CASES / "config.mk"), "--targets", str(grade)],
        capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def east_banks_moved_in(tmp_path):
    text = (CASES / "placed_good.def").read_text()
    for name, y in (("u_sum_ram1", "786430"), ("u_sum_ram3", "0")):
        old = f"- {name} RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 764590 {y} )"
        assert text.count(old) == 1
        text = text.replace(old, old.replace("764590", "754590"))
    moved = tmp_path / "moved.def"
    moved.write_text(text)
    return moved


def test_east_bank_off_the_edge_fails_with_both_sides(tmp_path):
    status, output = run_sides_check(tmp_path, east_banks_moved_in(tmp_path), '["west", "east"]')
    assert status == 1, output
    assert "u_sum_ram1 is 10.00 um from the east edge of the core" in output


def test_east_bank_off_the_edge_passes_with_west_alone(tmp_path):
    status, output = run_sides_check(tmp_path, east_banks_moved_in(tmp_path), '["west"]')
    assert status == 0, output
    assert "4 SRAMs, north R0, south MX, flush" in output


def test_unknown_flush_side_fails(tmp_path):
    status, output = run_sides_check(tmp_path, CASES / "placed_good.def", '["north"]')
    assert status == 2, output
    assert "flush_sides may name west and east, not north" in output


# A flop named as unchained may stay off the chains, and no other may.
def spare_flop_added(tmp_path):
    text = (CASES / "placed_good.def").read_text()
    assert text.count("COMPONENTS 14 ;") == 1
    text = text.replace("COMPONENTS 14 ;", "COMPONENTS 15 ;\n"
                        "    - spare_band00_0_sdfrbpq_1 sg13g2_sdfrbpq_1 + PLACED ( 700000 464940 ) N ;")
    spare = tmp_path / "spare.def"
    spare.write_text(text)
    return spare


def run_scan_check(tmp_path, def_file, unchained):
    base = (ROOT / "scripts" / "floorplan_targets.toml").read_text()
    (tmp_path / "base.toml").write_text(base.replace("frozen      = true", "frozen      = false"))
    grade = tmp_path / "grade" / "targets.toml"
    grade.parent.mkdir(exist_ok=True)
    grade.write_text(f'base = "../base.toml"\n[scan]\nunchained = {unchained}\n')
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--def", str(def_file), "--config", str(CASES / "config.mk"), "--targets", str(grade)],
        capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_loose_flop_fails(tmp_path):
    status, output = run_scan_check(tmp_path, spare_flop_added(tmp_path), "[]")
    assert status == 1, output
    assert "1 flops are on no chain, e.g. spare_band00_0_sdfrbpq_1" in output


def test_unchained_spare_flop_passes(tmp_path):
    status, output = run_scan_check(tmp_path, spare_flop_added(tmp_path), '["spare_*"]')
    assert status == 0, output
    assert "4 chains from the netlist trace, lengths 2, 2, 2, 2" in output
