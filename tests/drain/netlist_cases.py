# -----------------------------------------------------------------------------
# netlist_cases.py : drain latency check on routed and padded netlists
# -----------------------------------------------------------------------------

import os
import pathlib
import re
import subprocess
import sys


ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "drain_latency.py"
WORK = ROOT / "build" / "drain_latency"
# The routed netlists are named by the caller (make g115-drain), since only a
# built layout has them.
TOP_NETLIST = pathlib.Path(os.environ["DRAIN_TOP_NETLIST"])
PARTITION_NETLIST = pathlib.Path(os.environ["DRAIN_PARTITION_NETLIST"])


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
# Routed netlists
# =============================================================================

def test_netlists_pass():
    assert TOP_NETLIST.is_file() and PARTITION_NETLIST.is_file(), "release netlists missing"
    result, output = run("netlist", "--top-netlist", TOP_NETLIST, "--partition-netlist", PARTITION_NETLIST,
                         "--report", WORK / "netlist.txt")
    assert result.returncode == 0, output
    assert "result  PASS" in output


# =============================================================================
# Padded netlist
# =============================================================================

def test_netlist_flop_on_one_bit_fails():
    # One flop after bit 3 of the west spine chain input register, so only u_fiber0 is one edge late.
    assert TOP_NETLIST.is_file() and PARTITION_NETLIST.is_file(), "release netlists missing"
    text = TOP_NETLIST.read_text()
    flop = re.search(r"\n sg13g2_\w+ \\u_spine\.u_chain\.g_up\[0\]\.input_data_q\[3\]\$\S* +\((.*?)\);", text, re.S)
    assert flop, "spine chain input register bit 3 not found"
    pins = dict(re.findall(r"\.(\w+)\((.*?)\s*\)", flop.group(1)))
    block = replace_once(flop.group(0), f".Q({pins['Q']}", ".Q(drain_extra_d")
    text = text.replace(flop.group(0), block)
    text = replace_once(text, "\nendmodule", f"\n sg13g2_dfrbpq_1 drain_extra (.CLK({pins['CLK']} ),"
                        f" .RESET_B({pins['RESET_B']} ), .D(drain_extra_d), .Q({pins['Q']} ));\nendmodule")
    text = text.replace("\n wire ", "\n wire drain_extra_d;\n wire ", 1)
    padded = WORK / "padded_netlist"
    padded.mkdir(parents=True, exist_ok=True)
    (padded / "botda_final.v").write_text(text)

    result, output = run("netlist", "--top-netlist", padded / "botda_final.v",
                         "--partition-netlist", PARTITION_NETLIST, "--report", padded / "report.txt")
    assert result.returncode == 1, output
    assert partition_line(output, "u_fiber0") == "u_fiber0  FAIL  6 edges on 124 paths, 7 edges on 4 paths"
    assert partition_line(output, "u_fiber3") == "u_fiber3  PASS  6 edges on 128 paths"
    assert "7 edges to u_spine.u_fitter.input_sum_q[3]\n" in output
    assert "6 edges to u_spine.u_fitter.input_sum_q[0-2,4-31]\n" in output
