# -----------------------------------------------------------------------------
# test_chain_balance.py : chain balance check on generated records
# -----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "chain_balance.py"

PARTITION_LENGTHS = [658, 658, 659, 659]
SPINE_BITS = [8, 9, 10, 11]
PARTITION_BITS = {"u_fiber0": 0, "u_fiber1": 4, "u_fiber2": 12, "u_fiber3": 16}


# =============================================================================
# Records
# =============================================================================

def partition_record(lengths=PARTITION_LENGTHS):
    lines = []
    for index, length in enumerate(lengths):
        lines.append(f"scan_in[{index}] scan_out[{index}] {length}")
        lines += [f"  u_part.chain{index}_q\\[{member}\\]$_DFF_PP0_" for member in range(length)]
    return lines


def top_record(spine=(734, 734, 734, 734), segments=(74, 74, 73, 73), lengths=PARTITION_LENGTHS):
    lines = ["# generated for the chain balance check"]
    count = 0

    def flops(number):
        nonlocal count
        names = [f"  u_spine.flop_q\\[{count + member}\\]$_DFF_PP0_" for member in range(number)]
        count += number
        return names

    for bit, length in zip(SPINE_BITS, spine):
        lines.append(f"scan_in[{bit}] scan_out[{bit}] {length} spine")
        lines += flops(length)
    for partition, first in PARTITION_BITS.items():
        for index, (segment, length) in enumerate(zip(segments, lengths)):
            bit = first + index
            lines.append(f"scan_in[{bit}] scan_out[{bit}] {segment} {partition}/scan_in[{index}] {length}"
                         f" scan_lockup_{partition}_{index}")
            lines += flops(segment)
    return lines


def run(tmp_path, top, partition=None, *options):
    top_path = tmp_path / "top_chains.txt"
    partition_path = tmp_path / "partition_chains.txt"
    top_path.write_text("\n".join(top) + "\n")
    partition_path.write_text("\n".join(partition or partition_record()) + "\n")
    return subprocess.run([sys.executable, str(SCRIPT), "--top-record", str(top_path),
                           "--partition-record", str(partition_path), *options],
                          capture_output=True, text=True)


# =============================================================================
# Balanced chains
# =============================================================================

def test_balanced_record_passes(tmp_path):
    description = tmp_path / "scan_description.txt"
    result = run(tmp_path, top_record(), None, "--description", str(description))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CHAIN BALANCE PASS" in result.stdout
    assert "mean              732.4 flops" in result.stdout

    lines = description.read_text().split("\n")
    assert lines[0].endswith("plain text")
    headers = [line for line in lines if line.startswith("chain ")]
    assert len(headers) == 20
    assert "chain 0 scan_in[0] scan_out[0] length 732 shift_cycles 732" in headers
    assert "chain 8 scan_in[8] scan_out[8] length 734 shift_cycles 734" in headers

    # Chain 0 in shift order: port, segment, latch, partition and its flops, port
    start = lines.index("chain 0 scan_in[0] scan_out[0] length 732 shift_cycles 732")
    block = lines[start + 1:lines.index("end", start)]
    kinds = [line.split()[0] for line in block]
    assert kinds == ["port"] + ["flop"] * 74 + ["latch", "partition"] + ["flop"] * 658 + ["port"]
    assert block[75] == "  latch     scan_lockup_u_fiber0_0 active_low clock clk"
    assert block[77] == "  flop      u_fiber0/u_part.chain0_q[0]$_DFF_PP0_"
    assert block[-1] == "  port      scan_out[0]"


# =============================================================================
# Unbalanced chains
# =============================================================================

def test_long_chain_fails(tmp_path):
    # One spine chain takes flops from another: 834 is over the limit of 769.
    result = run(tmp_path, top_record(spine=(834, 634, 734, 734)))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "CHAIN BALANCE FAIL" in result.stdout
    assert "over 769" in result.stdout


def test_deviation_fails_below_the_limit(tmp_path):
    # 765 flops is under the limit but 4.5% over the mean, against a 3% share
    result = run(tmp_path, top_record(spine=(765, 703, 734, 734)), None, "--share", "3")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "beyond 3%" in result.stdout
    assert "over 769" not in result.stdout


def test_unlengthened_partition_chains_fail(tmp_path):
    # Release 1.1's stitch: no segments, so every partition chain is short.
    result = run(tmp_path, top_record(spine=(1028, 1028, 1028, 1028), segments=(0, 0, 0, 0)))
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.count("MISSED") == 20


def test_partition_length_disagreement_fails(tmp_path):
    result = run(tmp_path, top_record(), partition_record([658, 657, 659, 659]))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "the partition's record 657" in result.stdout


# =============================================================================
# Unreadable records
# =============================================================================

def test_unparsed_line_is_an_error(tmp_path):
    lines = top_record()
    lines.insert(3, "scan_in[8] -> u_spine.flop_q[2]")
    result = run(tmp_path, lines)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "unparsed line" in result.stdout


def test_short_member_list_is_an_error(tmp_path):
    lines = top_record()
    del lines[5]
    result = run(tmp_path, lines)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "its header 734" in result.stdout


def test_missing_chain_is_an_error(tmp_path):
    lines = top_record()
    header = lines.index("scan_in[19] scan_out[19] 73 u_fiber3/scan_in[3] 659 scan_lockup_u_fiber3_3")
    result = run(tmp_path, lines[:header])
    assert result.returncode == 2, result.stdout + result.stderr
    assert "not 0 to 19" in result.stdout


def test_missing_record_is_an_error(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--top-record", str(tmp_path / "absent.txt"),
                             "--partition-record", str(tmp_path / "absent_too.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "could not run" in result.stdout
