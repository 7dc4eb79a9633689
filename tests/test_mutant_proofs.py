# -----------------------------------------------------------------------------
# test_mutant_proofs.py : proofs that surviving mutants change nothing
# -----------------------------------------------------------------------------

import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
RUNNER = ROOT / "tests" / "mutants" / "run_proofs.py"
SCRATCH = ROOT / "build" / "mutants_proof" / "pytest"


@pytest.fixture(scope="module")
def scratch():
    if SCRATCH.exists():
        shutil.rmtree(SCRATCH)
    SCRATCH.mkdir(parents=True)
    return SCRATCH


def prove(case, work):
    result = subprocess.run([sys.executable, str(RUNNER), case, "--work", str(work)], capture_output=True,
                            text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


# =============================================================================
# Lost reset of the header flag
# =============================================================================

# The flag is read only through the grant, and the grant needs the drain that
# drain_start raises together with the flag, so its start value never shows.
@pytest.mark.parametrize("case", ["held", "clocked"])
def test_header_flag_without_reset_changes_no_pin(scratch, case):
    status, output = prove(case, scratch)
    assert status == 0, output
    assert f"PROOF {case} PASS: proved by induction" in output


def test_header_flag_without_reset_shows_on_a_free_grant(scratch):
    status, output = prove("free_grant", scratch)
    assert status == 1, output
    assert "PROOF free_grant FAIL: counterexample on" in output
    assert "pins_equal" in output or "outputs_equal" in output, output


# The same flag in the single-port derivative's accumulator
@pytest.mark.parametrize("case", ["sp_held", "sp_clocked"])
def test_single_port_header_flag_without_reset_changes_no_pin(scratch, case):
    status, output = prove(case, scratch)
    assert status == 0, output
    assert f"PROOF {case} PASS: proved by induction" in output


def test_single_port_header_flag_without_reset_shows_on_a_free_grant(scratch):
    status, output = prove("sp_free_grant", scratch)
    assert status == 1, output
    assert "PROOF sp_free_grant FAIL: counterexample on" in output


# =============================================================================
# Environment of the miter
# =============================================================================

def test_chain_grants_only_on_request(scratch):
    status, output = prove("chain", scratch)
    assert status == 0, output
    assert "PROOF chain PASS: proved by induction" in output


def test_chain_without_request_gating_fails(scratch):
    status, output = prove("ungated", scratch)
    assert status == 1, output
    assert "counterexample on grant_needs_request" in output
