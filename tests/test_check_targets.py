# -----------------------------------------------------------------------------
# test_check_targets.py : layout target checks on good and faulty inputs
# -----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "targets"
LEF = str(CASES / "cells.lef")


def run_check(*words):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_targets.py"), *map(str, words)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


# =============================================================================
# Utilization
# =============================================================================

def test_utilization_near_target_passes():
    status, output = run_check("utilization", "--def", CASES / "partition_good.def", "--lef", LEF)
    assert status == 0, output
    assert "utilization 53.5% (target 52%, 50 to 54%)" in output


def test_utilization_far_over_target_fails():
    status, output = run_check("utilization", "--def", CASES / "partition_bad.def", "--lef", LEF)
    assert status == 1, output
    assert "utilization 87.1%" in output
    assert output.rstrip().endswith("TARGETS UTILIZATION FAIL")


def test_utilization_without_layout_fails(tmp_path):
    status, output = run_check("utilization", "--def", tmp_path / "absent.def", "--lef", LEF)
    assert status == 2
    assert "could not run: missing DEF" in output


# =============================================================================
# Channels
# =============================================================================

def test_channels_of_40_um_pass():
    status, output = run_check("channels", "--def", CASES / "top_good.def", "--lef", LEF)
    assert status == 0, output
    assert "channel u_fiber0 to u_fiber1: 40.00 um" in output


def test_wide_and_overlapping_channels_fail():
    status, output = run_check("channels", "--def", CASES / "top_bad.def", "--lef", LEF)
    assert status == 1, output
    assert "channel u_fiber0 to u_fiber1: 60.00 um, over 40 um" in output
    assert "channel u_fiber2 to u_fiber3: -10.00 um, overlapping" in output


def test_channels_without_partition_view_fail(tmp_path):
    status, output = run_check("channels", "--def", CASES / "top_good.def", "--lef", tmp_path / "absent.lef")
    assert status == 2
    assert "could not run: missing LEF" in output


# =============================================================================
# Hold buffers
# =============================================================================

def test_few_hold_buffers_pass():
    status, output = run_check("hold", "--def", CASES / "partition_good.def", "--lef", LEF)
    assert status == 0, output
    assert "1 hold buffers" in output


def test_hold_buffers_over_share_fail():
    status, output = run_check("hold", "--def", CASES / "partition_bad.def", "--lef", LEF)
    assert status == 1, output
    assert "11 hold buffers" in output
    assert "91.67%" in output


def test_hold_without_layout_fails(tmp_path):
    status, output = run_check("hold", "--def", tmp_path / "absent.def", "--lef", LEF)
    assert status == 2


# =============================================================================
# Static drop
# =============================================================================

def test_drop_within_share_passes():
    status, output = run_check("ir", "--voltage", CASES / "ir_good" / "VDD.voltage.csv",
                               "--voltage", CASES / "ir_good" / "VSS.voltage.csv")
    assert status == 0, output


def test_drop_over_share_fails():
    status, output = run_check("ir", "--voltage", CASES / "ir_bad" / "VDD.voltage.csv",
                               "--voltage", CASES / "ir_bad" / "VSS.voltage.csv")
    assert status == 1, output
    assert "VDD: static drop 30.0 mV, 2.50% of 1.2 V" in output
    assert "VSS: static drop 25.0 mV, 2.08% of 1.2 V" in output


def test_signoff_drop_over_share_fails():
    status, output = run_check("ir", "--signoff-report", CASES / "signoff_ir_over.json")
    assert status == 1, output


@pytest.mark.parametrize("words", [
    ["--signoff-report", CASES / "signoff_no_ir.json"],
    ["--voltage", CASES / "absent" / "VDD.voltage.csv"],
    [],
])
def test_drop_without_figures_fails(words):
    status, output = run_check("ir", *words)
    assert status == 2, output
    assert "could not run" in output


# =============================================================================
# Current density
# =============================================================================

def test_currents_within_limits_pass():
    status, output = run_check("current", "--def", CASES / "grid.def", "--lef", LEF,
                               "--current", CASES / "current_good" / "VDD.current.csv")
    assert status == 0, output
    assert "Via1         0.6000 mA of   0.8000 mA" in output


def test_currents_over_limits_fail():
    status, output = run_check("current", "--def", CASES / "grid.def", "--lef", LEF,
                               "--current", CASES / "current_bad" / "VDD.current.csv")
    assert status == 1, output
    assert "2 over their limit" in output
    assert "Metal1       0.6000 mA of   0.4400 mA" in output
    assert "Via1         1.0000 mA of   0.8000 mA" in output


def test_currents_without_grid_fail():
    status, output = run_check("current", "--def", CASES / "partition_good.def", "--lef", LEF,
                               "--current", CASES / "current_good" / "VDD.current.csv")
    assert status == 2
    assert "has no SPECIALNETS" in output
