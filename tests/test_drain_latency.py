# -----------------------------------------------------------------------------
# test_drain_latency.py : drain latency check on good and padded RTL
# -----------------------------------------------------------------------------

import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "drain_latency.py"
WORK = ROOT / "build" / "drain_latency"
SINGLE_PORT_RAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True, cwd=ROOT, timeout=600)
    return result, result.stdout + result.stderr


def replace_once(text, old, new):
    assert text.count(old) == 1, f"expected one '{old.strip()}'"
    return text.replace(old, new)


def partition_line(output, partition):
    return next(line for line in output.splitlines() if line.startswith(partition))


# =============================================================================
# Good inputs
# =============================================================================

@pytest.mark.parametrize("design", ["botda", "botda_115"])
def test_rtl_passes(design):
    result, output = run("rtl", "--design", f"designs/{design}.json", "--report", WORK / f"rtl_{design}.txt")
    assert result.returncode == 0, output
    for partition in ("u_fiber0", "u_fiber3"):
        assert partition_line(output, partition) == f"{partition}  PASS  6 edges on 128 paths"
    assert "E5  u_spine.u_chain.g_up[0].input_data_q" in output
    assert "E6  u_spine.u_fitter.input_sum_q" in output


def test_single_port_rtl_passes():
    result, output = run("rtl", "--design", "designs/botda_sp.json", "--sum-ram", SINGLE_PORT_RAM,
                         "--report", WORK / "rtl_botda_sp.txt")
    assert result.returncode == 0, output
    for partition in ("u_fiber0", "u_fiber3"):
        assert partition_line(output, partition) == f"{partition}  PASS  6 edges on 64 paths"
    assert f"E0  u_fiber0.u_accum.g_bank[1].u_ram.u_sram (A_DOUT)" in output


# =============================================================================
# Padded input
# =============================================================================

def test_rtl_spine_register_fails():
    text = (ROOT / "rtl" / "spine_chain.sv").read_text()
    text = replace_once(text, "    logic [35:0] input_data_q;\n",
                        "    logic [35:0] input_data_q;\n    logic [35:0] extra_data_q;\n")
    text = replace_once(text, "        input_data_q  <= '0;\n",
                        "        input_data_q  <= '0;\n        extra_data_q  <= '0;\n")
    text = replace_once(text, "        input_data_q  <= up_data[side];\n",
                        "        extra_data_q  <= up_data[side];\n        input_data_q  <= extra_data_q;\n")
    padded = WORK / "padded_rtl"
    padded.mkdir(parents=True, exist_ok=True)
    (padded / "spine_chain.sv").write_text(text)
    design = json.loads((ROOT / "designs" / "botda.json").read_text())
    design["files"] = [str(padded / "spine_chain.sv") if name == "rtl/spine_chain.sv" else name
                       for name in design["files"]]
    (padded / "botda.json").write_text(json.dumps(design, indent=2))

    result, output = run("rtl", "--design", padded / "botda.json", "--report", padded / "report.txt")
    assert result.returncode == 1, output
    for partition in ("u_fiber0", "u_fiber3"):
        assert partition_line(output, partition) == f"{partition}  FAIL  7 edges on 128 paths"


def test_single_port_read_register_fails():
    text = (ROOT / "rtl" / "sp" / "fiber_accum.sv").read_text()
    text = replace_once(text, "  logic [63:0] read_data_q [2];\n",
                        "  logic [63:0] read_data_q [2];\n  logic [63:0] extra_data_q [2];\n")
    text = replace_once(text, "        read_data_q[bank] <= '0;\n",
                        "        read_data_q[bank] <= '0;\n        extra_data_q[bank] <= '0;\n")
    text = replace_once(text, "        read_data_q[bank] <= bank_data[bank];\n",
                        "        extra_data_q[bank] <= bank_data[bank];\n        read_data_q[bank] <= extra_data_q[bank];\n")
    padded = WORK / "padded_single_port"
    padded.mkdir(parents=True, exist_ok=True)
    (padded / "fiber_accum.sv").write_text(text)
    design = json.loads((ROOT / "designs" / "botda_sp.json").read_text())
    design["files"] = [str(padded / "fiber_accum.sv") if name == "rtl/sp/fiber_accum.sv" else name
                       for name in design["files"]]
    (padded / "botda_sp.json").write_text(json.dumps(design, indent=2))

    result, output = run("rtl", "--design", padded / "botda_sp.json", "--sum-ram", SINGLE_PORT_RAM,
                         "--report", padded / "report.txt")
    assert result.returncode == 1, output
    for partition in ("u_fiber0", "u_fiber3"):
        assert partition_line(output, partition) == f"{partition}  FAIL  7 edges on 64 paths"


# =============================================================================
# Inputs that can't be checked
# =============================================================================

def test_single_port_without_its_macro_cannot_run():
    result, output = run("rtl", "--design", "designs/botda_sp.json", "--report", WORK / "rtl_botda_sp_2p.txt")
    assert result.returncode == 2, output
    assert "can't run" in output and "RM_IHPSG13_1P_1024x64_c2_bm_bist" in output


def test_missing_partition_netlist_cannot_run():
    result, output = run("netlist", "--top-netlist", WORK / "absent_top.v", "--partition-netlist", WORK / "absent.v")
    assert result.returncode == 2, output
    assert "can't run" in output


def test_unknown_fitter_register_cannot_run():
    result, output = run("rtl", "--design", "designs/botda.json", "--fitter-input", r"u_spine\.u_fitter\.absent_q")
    assert result.returncode == 2, output
    assert "no register matches" in output
