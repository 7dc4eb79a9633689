# -----------------------------------------------------------------------------
# test_scan_shift.py : shift simulation fails on swapped scan inputs
# -----------------------------------------------------------------------------

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def test_swapped_scan_inputs_fail(tmp_path):
    netlist = os.environ.get("SCAN_NETLIST", "")
    assert os.environ.get("GATE_SIMULATE"), "GATE_SIMULATE names no simulator"
    assert os.path.isfile(netlist), f"no stitched netlist at '{netlist}'"

    swapped = tmp_path / "swapped.v"
    result = subprocess.run([sys.executable, str(ROOT / "tests" / "scan" / "swap_scan_inputs.py"), netlist,
                             str(swapped)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr

    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift.py"),
                             "--netlist", str(swapped), "--top", os.environ.get("SCAN_TOP", "botda_fiber"),
                             "--chains", os.environ.get("SCAN_CHAINS", "4"), "--work", str(tmp_path / "work")],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "SCAN SHIFT FAIL" in result.stdout
    assert "could not run" not in result.stdout
