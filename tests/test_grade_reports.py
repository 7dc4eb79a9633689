# -----------------------------------------------------------------------------
# test_grade_reports.py : path classes and SRAM floor on good and bad input
# -----------------------------------------------------------------------------

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
SRAMS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
SUM_RAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


# =============================================================================
# Path classes
# =============================================================================

def test_classes_fold_copies_and_bits(tmp_path):
    listing = tmp_path / "endpoints.txt"
    listing.write_text("# header\n"
                       "  -0.318 u_fiber0/spare_band06_0_sdfrbpq_1/Q u_fiber0/u_fir.branch_odd[16]$_DFF_PP0_/D\n"
                       "  -0.220 u_fiber3/spare_band06_0_sdfrbpq_1/Q u_fiber3/u_fir.branch_odd[15]$_DFF_PP0_/D\n"
                       "  -0.253 u_spine.u_ratio.divisor_q[0]$_DFFE_PP0P_/Q u_spine.u_ratio.remainder_q[8]$_DFFE_PP0P_/D\n")
    status, output = run("path_classes.py", listing, "--report", tmp_path / "classes.txt")
    assert status == 0, output
    report = (tmp_path / "classes.txt").read_text()
    assert "  -0.318     2  u_fiberN.u_fir" in report
    assert "u_fiberN/spare_band06_0 -> u_fiberN/u_fir.branch_odd[*]" in report
    assert "3 endpoints in 2 classes" in report


def test_classes_refuse_an_unparsed_line(tmp_path):
    listing = tmp_path / "endpoints.txt"
    listing.write_text("  -0.318 u_fiber0/a/Q\n")
    status, output = run("path_classes.py", listing, "--report", tmp_path / "classes.txt")
    assert status == 2, output
    assert "unparsed line" in output


# =============================================================================
# SRAM floor
# =============================================================================

def test_floor_reads_the_kit_tables(tmp_path):
    status, output = run("sram_floor.py", "--sram", f"{SRAMS}/{SUM_RAM}_slow_1p08V_125C.lib:{SUM_RAM}:A_DOUT.*",
                         "--flop", f"{KIT}/sg13g2_stdcell_slow_1p08V_125C.lib:sg13g2_sdfrbpq_1:D",
                         "--period", "8.6957", "--report", tmp_path / "floor.txt")
    assert status == 0, output
    assert f"{SUM_RAM}      7.298.. 7.714" in output


def test_floor_refuses_a_pin_without_a_table(tmp_path):
    status, output = run("sram_floor.py", "--sram", f"{SRAMS}/{SUM_RAM}_slow_1p08V_125C.lib:{SUM_RAM}:ABSENT_PIN",
                         "--flop", f"{KIT}/sg13g2_stdcell_slow_1p08V_125C.lib:sg13g2_sdfrbpq_1:D",
                         "--period", "8.6957", "--report", tmp_path / "floor.txt")
    assert status == 2, output
    assert "no clock-to-output table" in output
