# -----------------------------------------------------------------------------
# test_xcheck.py : reset run fails on a register left without reset
# -----------------------------------------------------------------------------

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
XCHECK = ROOT / "tests" / "xcheck"

# A start counter of the credit grants in each level, whose unknown value
# reaches the credit or ready outputs within a few cycles of reset
CASES = [
    ("botda_fiber", "fiber_chain.sv", "start_count_q", "ochn_up_credit is x"),
    ("botda", "spine_chain.sv", "startup_count_q", "s_axis_tready is x"),
]


def run_xcheck(design, rtl, work, define=None):
    words = [sys.executable, str(XCHECK / "xcheck.py"), "--design", str(ROOT / "designs" / f"{design}.json"),
             "--bench", str(XCHECK / f"{design}_xcheck_tb.sv"), "--work", str(work), "--rtl", str(rtl)]
    if define:
        words += ["--define", define]
    return subprocess.run(words, capture_output=True, text=True, cwd=ROOT)


@pytest.mark.parametrize("design, source, register, finding", CASES)
def test_register_without_reset_fails(tmp_path, design, source, register, finding):
    assert os.environ.get("RTL_SIMULATE"), "RTL_SIMULATE names no simulator"
    scratch = tmp_path / "rtl"
    result = subprocess.run([sys.executable, str(XCHECK / "drop_reset.py"), "--file", source,
                             "--register", register, "--scratch", str(scratch)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr

    # The copy without the define is the design itself, and passes.
    result = run_xcheck(design, scratch, tmp_path / "kept")
    assert result.returncode == 0, result.stdout

    result = run_xcheck(design, scratch, tmp_path / "dropped", "XCHECK_DROP_RESET")
    assert result.returncode == 1, result.stdout
    assert finding in result.stdout
