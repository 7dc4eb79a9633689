# -----------------------------------------------------------------------------
# test_unit_table.py : unit table on a small two-level design
# -----------------------------------------------------------------------------
import csv
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/unit_table.py"
STDCELL_LEF = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")

PARTITION = r"""
module tiny (clk, rst_n, din, dout);
 input clk;
 input rst_n;
 input [1:0] din;
 output dout;
 wire ck0, gclk0, gclk1, n1, n2, q0, q1, q2;
 sg13g2_buf_1 clkbuf_0_clk (.A(clk), .X(ck0));
 sg13g2_slgcp_1 \u_a.g_lane[0].u_gate_0  (.GATE(n1), .SCE(rst_n), .CLK(ck0), .GCLK(gclk0));
 sg13g2_slgcp_1 \u_a.g_lane[1].u_gate_1  (.GATE(n1), .SCE(rst_n), .CLK(ck0), .GCLK(gclk1));
 sg13g2_dfrbpq_1 \u_a.lane_q[0]$_DFF_PP0_  (.D(n2), .CLK(gclk0), .RESET_B(rst_n), .Q(q0));
 sg13g2_dfrbpq_1 \u_a.lane_q[1]$_DFF_PP0_  (.D(q0), .CLK(gclk1), .RESET_B(rst_n), .Q(q2));
 sg13g2_dfrbpq_1 \u_b.out_q$_DFF_PP0_  (.D(q2), .CLK(ck0), .RESET_B(rst_n), .Q(q1));
 sg13g2_xor2_1 _1_ (.A(din[0]), .B(din[1]), .X(n2));
 sg13g2_inv_1 _2_ (.A(din[0]), .Y(n1));
 sg13g2_buf_1 output1 (.A(q1), .X(dout));
endmodule
"""

TOP = r"""
module tinytop (clk, rst_n, din, dout);
 input clk;
 input rst_n;
 input [3:0] din;
 output [2:0] dout;
 wire ck, n9;
 sg13g2_buf_16 clk_root (.A(clk), .X(ck));
 tiny u_part0 (.clk(ck), .rst_n(rst_n), .din(din[1:0]), .dout(dout[0]));
 tiny u_part1 (.clk(ck), .rst_n(rst_n), .din({din[3], din[2]}), .dout(dout[1]));
 sg13g2_dfrbpq_1 \u_spine.u_x.hold_q$_DFF_PP0_  (.D(din[0]), .CLK(ck), .RESET_B(rst_n), .Q(n9));
 sg13g2_nand2_1 _5_ (.A(n9), .B(din[1]), .Y(dout[2]));
endmodule
"""

PARTITION_POWER = {"clkbuf_0_clk": ("sg13g2_buf_1", 0.1e-3), "u_a.g_lane[0].u_gate_0": ("sg13g2_slgcp_1", 0.05e-3),
                   "u_a.g_lane[1].u_gate_1": ("sg13g2_slgcp_1", 0.05e-3),
                   "u_a.lane_q[0]$_DFF_PP0_": ("sg13g2_dfrbpq_1", 0.2e-3),
                   "u_a.lane_q[1]$_DFF_PP0_": ("sg13g2_dfrbpq_1", 0.2e-3),
                   "u_b.out_q$_DFF_PP0_": ("sg13g2_dfrbpq_1", 0.2e-3), "_1_": ("sg13g2_xor2_1", 0.1e-3),
                   "_2_": ("sg13g2_inv_1", 0.05e-3), "output1": ("sg13g2_buf_1", 0.05e-3),
                   "FILLER_0_0": ("sg13g2_fill_2", 0.0)}
TOP_POWER = {"clk_root": ("sg13g2_buf_16", 0.3e-3), "u_part0": ("tiny", 0.0), "u_part1": ("tiny", 0.0),
             "u_spine.u_x.hold_q$_DFF_PP0_": ("sg13g2_dfrbpq_1", 0.2e-3), "_5_": ("sg13g2_nand2_1", 0.1e-3)}


def power_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
        for name, (cell, total) in rows.items():
            writer.writerow([name, cell, total * 0.7, total * 0.3, 0.0, total])
    return path


def report(path, power_mw):
    path.write_text(json.dumps({"figures": {"power_mw": power_mw, "die_area_um2": 1000.0}}))
    return path


@pytest.fixture
def case(tmp_path):
    assert STDCELL_LEF.is_file(), f"kit LEF missing: {STDCELL_LEF}"
    (tmp_path / "tiny.v").write_text(PARTITION)
    (tmp_path / "top.v").write_text(TOP)
    power_table(tmp_path / "tiny.tsv", PARTITION_POWER)
    power_table(tmp_path / "top.tsv", TOP_POWER)
    report(tmp_path / "tiny.json", 1.0)
    report(tmp_path / "top.json", 2.6)
    return tmp_path


def tabulate(folder, **changes):
    paths = {"partition-netlist": folder / "tiny.v", "partition-power": folder / "tiny.tsv",
             "partition-report": folder / "tiny.json", "top-netlist": folder / "top.v",
             "top-power": folder / "top.tsv", "top-report": folder / "top.json"}
    paths.update(changes)
    command = [sys.executable, str(SCRIPT), "tabulate", "--label", "t", "--lef", str(STDCELL_LEF),
               "--out", str(folder / "units_t")]
    for option, path in paths.items():
        command += [f"--{option}", str(path)]
    return subprocess.run(command, capture_output=True, text=True)


def rows(folder):
    with open(folder / "units_t.tsv", newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return {(row["level"], row["table"], row["row"]): row for row in csv.DictReader(lines, delimiter="\t")}


def test_good_case(case):
    result = tabulate(case)
    assert result.returncode == 0, result.stderr
    table = rows(case)
    assert table[("partition", "unit", "u_a")]["cells"] == "6"
    assert table[("partition", "unit", "(ports)")]["cells"] == "1"
    assert table[("partition", "unit", "(clock tree)")]["cells"] == "1"
    assert table[("partition", "group", "clock tree")]["clock_gates"] == "2"
    domain = table[("partition", "domain", "u_a.g_lane[*].u_gate_*")]
    assert (domain["clock_gates"], domain["registers"]) == ("2", "2")
    assert float(table[("top", "group", "partitions")]["power_mw"]) == pytest.approx(2.0)
    assert float(table[("top", "unit", "u_spine.u_x")]["power_mw"]) == pytest.approx(0.2)
    assert table[("top", "unit", "(ports)")]["cells"] == "1"


def test_truncated_power_table(case):
    lines = (case / "tiny.tsv").read_text().splitlines(keepends=True)
    (case / "cut.tsv").write_text("".join(lines[:5]) + lines[5][:12])
    result = tabulate(case, **{"partition-power": case / "cut.tsv"})
    assert result.returncode == 1
    assert "fields, expected 6" in result.stderr


def test_missing_rows(case):
    lines = (case / "tiny.tsv").read_text().splitlines(keepends=True)
    (case / "short.tsv").write_text("".join(lines[:-3]))
    result = tabulate(case, **{"partition-power": case / "short.tsv"})
    assert result.returncode == 1
    assert "in the netlist but not the power table" in result.stderr


def test_unmatched_row_with_power(case):
    power_table(case / "extra.tsv", {**PARTITION_POWER, "_99_": ("sg13g2_inv_1", 0.01e-3)})
    result = tabulate(case, **{"partition-power": case / "extra.tsv"})
    assert result.returncode == 1
    assert "_99_" in result.stderr


def test_unmatched_rows_without_power(case):
    power_table(case / "extra.tsv", {**PARTITION_POWER, "_99_": ("sg13g2_inv_1", 0.0),
                                     "ANTENNA_1": ("sg13g2_antennanp", 1e-12)})
    assert tabulate(case, **{"partition-power": case / "extra.tsv"}).returncode == 0


def test_total_off(case):
    report(case / "off.json", 1.002)
    result = tabulate(case, **{"partition-report": case / "off.json"})
    assert result.returncode == 1
    assert "signed off" not in result.stdout and "at most 0.1 %" in result.stderr


def test_missing_input(case):
    result = tabulate(case, **{"top-netlist": case / "absent.v"})
    assert result.returncode == 1
    assert "missing or unreadable netlist" in result.stderr


def test_compare_same(case):
    assert tabulate(case).returncode == 0
    result = subprocess.run([sys.executable, str(SCRIPT), "compare", "--base", str(case / "units_t.tsv"),
                             "--new", str(case / "units_t.tsv"), "--out", str(case / "compare")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "largest difference 0" in result.stdout
