# -----------------------------------------------------------------------------
# test_ratio_divider.py : proofs of the radix-8 ratio divider
# -----------------------------------------------------------------------------

import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
RUNNER = ROOT / "tests" / "ratio" / "run_proofs.py"
RATIO = ROOT / "rtl" / "grade115" / "spine_fitter_ratio.sv"
SCRATCH = ROOT / "build" / "ratio_proof" / "pytest"


@pytest.fixture(scope="module")
def scratch():
    if SCRATCH.exists():
        shutil.rmtree(SCRATCH)
    SCRATCH.mkdir(parents=True)
    return SCRATCH


def prove(case, work):
    result = subprocess.run([sys.executable, "-B", str(RUNNER), case, "--work", str(work)], capture_output=True,
                            text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


# =============================================================================
# Grade's divider
# =============================================================================

def test_ratio_matches_restoring_divider(scratch):
    status, output = prove("equal", scratch)
    assert status == 0, output
    assert "PROOF equal PASS: prove proved by induction" in output
    assert "bounded no counterexample" in output
    assert "cover every cover reached" in output


# =============================================================================
# Bad cases
# =============================================================================

def test_wrong_multiple_fails(scratch):
    status, output = prove("broken", scratch)
    assert status == 1, output
    assert "PROOF broken FAIL" in output
    assert "outputs counterexample on" in output and "_equal" in output, output

    copy = (scratch / "broken" / "src" / RATIO.name).read_text().split("\n")
    changed = [line for line, good in zip(copy, RATIO.read_text().split("\n")) if line != good]
    assert changed == ["      quintuple_q <= (single_in << 2) | single_in;"]


def test_free_operands_fail(scratch):
    status, output = prove("free_operands", scratch)
    assert status == 1, output
    assert "PROOF free_operands FAIL" in output
    assert "outputs counterexample on" in output and "_equal" in output, output
