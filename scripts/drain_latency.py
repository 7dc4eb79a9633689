#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drain_latency.py : drain latency from outer sum SRAM to fitter
# -----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]

EXPECTED_EDGES = 6
OUTER_PARTITIONS = ("u_fiber0", "u_fiber3")
SUM_RAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
SUM_RAM_READ = "A_DOUT"
FITTER_INPUT = r"u_spine\.u_fitter\.input_sum_q\[\d+\]"
IGNORED_CELLS = re.compile(r"(^|\.)(spare_|scan_lockup_)")
SCAN_PINS = {"SCD", "SCE"}
YOSYS_TIMEOUT = 900

# Yosys cells whose input bit i drives output bit i (other inputs reach every output bit)
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux", "$pmux", "$bmux"}
REGISTER_DATA = {"D", "EN", "SRST"}


class CheckError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')


def read_liberty(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, key, value = match.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "cell" and len(stack) == 2:
                cell = cells[stack[1][1]] = {"kind": "comb", "data": set(), "clock": set()}
            elif len(stack) == 3 and group in ("ff", "latch"):
                cell["kind"] = "register"
            elif len(stack) == 3 and group == "memory":
                cell["kind"] = "macro"
        elif close:
            if stack:
                stack.pop()
        elif cell is not None and len(stack) >= 2:
            value = value.strip().strip('"')
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            elif len(stack) == 3 and stack[2][0] in ("ff", "latch") and key in ("next_state", "data_in"):
                cell["data"] |= set(re.findall(r"[A-Za-z_]\w*", value)) - SCAN_PINS
            elif len(stack) == 3 and stack[2][0] == "pin" and key == "clock" and value == "true":
                cell["clock"].add(stack[2][1])
    return cells


def default_liberty():
    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        raise CheckError("PDK_ROOT and FLOW_HOME must be set to find the Liberty files")
    sram = pathlib.Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    return [pathlib.Path(flow) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            sram / f"{SUM_RAM}_typ_1p20V_25C.lib",
            sram / "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"]


# =============================================================================
# Elaboration
# =============================================================================

def existing(path, base="."):
    path = pathlib.Path(base) / path
    if not path.is_file():
        raise CheckError(f"missing input {path}")
    return path


def run_yosys(commands, liberty, work):
    yosys = shutil.which(os.environ.get("YOSYS", "yosys"))
    if yosys is None:
        raise CheckError("yosys not found")
    script, output, log = work / "drain_latency.ys", work / "drain_latency.json", work / "yosys.log"
    lines = [f"read_liberty -lib {path}" for path in liberty]
    script.write_text("\n".join(lines + commands + ["flatten", "opt_clean", f"write_json {output}"]) + "\n")
    try:
        result = subprocess.run([yosys, "-q", "-l", str(log), str(script)],
                                capture_output=True, text=True, timeout=YOSYS_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys timed out after {YOSYS_TIMEOUT} s")
    if result.returncode != 0 or not output.is_file():
        tail = (log.read_text() if log.is_file() else result.stderr).strip().splitlines()[-8:]
        raise CheckError("yosys failed:\n  " + "\n  ".join(tail))
    return json.loads(output.read_text())["modules"]["botda"]


def elaborate_rtl(design_path, liberty, work):
    design = json.loads(existing(design_path).read_text())
    files = [str(existing(name, ROOT)) for name in design.get("files", [])]
    if not files:
        raise CheckError(f"{design_path} lists no files")
    includes = " ".join(f"-I {ROOT / name}" for name in design.get("inc", []))
    return run_yosys([f"read_slang {includes} {' '.join(files)}", "hierarchy -check -top botda", "proc"],
                     liberty, work)


def elaborate_netlists(top_netlist, partition_netlist, liberty, work):
    # The partition is read last, so its netlist replaces any black-box stub in the top netlist.
    return run_yosys([f"read_verilog {existing(top_netlist)}", f"read_verilog -overwrite {existing(partition_netlist)}",
                      "hierarchy -check -top botda"], liberty, work)


# =============================================================================
# Timing graph
# =============================================================================

def cell_model(name, cell, liberty):
    kind = cell["type"]
    directions = cell.get("port_directions", {})
    inputs = [port for port, direction in directions.items() if direction == "input"]
    if kind in liberty:
        model = liberty[kind]
        if model["kind"] == "comb":
            return "comb", [port for port in inputs if port not in model["clock"]]
        if model["kind"] == "register":
            return "register", sorted(model["data"])
        return model["kind"], []
    if not kind.startswith("$"):
        raise CheckError(f"no model for cell {name} of type {kind}")
    if re.search(r"dff|dlatch|\$sr$|\$ff$", kind):
        return "register", [port for port in inputs if port in REGISTER_DATA]
    if kind.startswith("$memrd"):
        clocked = int(cell["parameters"].get("CLK_ENABLE", "0"), 2)
        return ("register" if clocked else "comb"), [port for port in inputs if port in ("ADDR", "EN")]
    if kind in ("$mem", "$mem_v2"):
        return "register", [port for port in inputs if "CLK" not in port]
    return "comb", inputs


class Graph:
    def __init__(self, module, liberty):
        self.cells = []
        self.fanout = collections.defaultdict(list)
        self.sources = {partition: {} for partition in OUTER_PARTITIONS}
        self.labels = {}
        for name, cell in module["cells"].items():
            if IGNORED_CELLS.search(name):
                continue
            kind, data = cell_model(name, cell, liberty)
            outputs = [port for port, direction in cell.get("port_directions", {}).items() if direction == "output"]
            connections = cell["connections"]
            index = len(self.cells)
            self.cells.append(name)
            if cell["type"] == SUM_RAM and name.split(".")[0] in self.sources:
                bits = [bit for bit in connections.get(SUM_RAM_READ, []) if isinstance(bit, int)]
                self.sources[name.split(".")[0]][index] = bits
            if kind not in ("comb", "register") or not outputs:
                continue

            # edges from data inputs to outputs
            out_bits = [bit for port in outputs for bit in connections[port]]
            every = tuple(bit for bit in out_bits if isinstance(bit, int))
            width = len(out_bits)
            for port in data:
                bits = connections.get(port, [])
                bitwise = (cell["type"] in BITWISE or kind == "register" and port == "D") \
                    and len(outputs) == 1 and width and len(bits) % width == 0
                for offset, bit in enumerate(bits):
                    if isinstance(bit, int):
                        targets = (out_bits[offset % width],) if bitwise else every
                        self.fanout[bit].append((index, targets, int(kind == "register")))

            # register names, one a bit
            if kind == "register":
                stem = re.sub(r"^\$driver\$", "", name).split("$")[0]
                stem = stem if stem and not stem.endswith(".") else name
                for port in outputs:
                    for offset, bit in enumerate(connections[port]):
                        self.labels[(index, bit)] = stem + (f"[{offset}]" if len(connections[port]) > 1 else "")

    def distances(self, sources):
        distance = {bit: 0 for bit in sources}
        previous = {}
        queue = collections.deque(sources)
        while queue:
            bit = queue.popleft()
            here = distance[bit]
            for index, targets, cost in self.fanout.get(bit, ()):
                for target in targets:
                    if distance.get(target, here + cost + 1) > here + cost:
                        distance[target] = here + cost
                        previous[target] = (bit, index, cost)
                        (queue.append if cost else queue.appendleft)(target)
        return distance, previous


# =============================================================================
# Measurement
# =============================================================================

def measure(graph, pattern):
    fitter = {}
    for (_, bit), label in graph.labels.items():
        if re.fullmatch(pattern, label):
            fitter.setdefault(label, bit)
    fitter = sorted(fitter.items(), key=lambda item: natural(item[0]))
    if not fitter:
        raise CheckError(f"no register matches the fitter input pattern {pattern}")
    results = {}
    for partition in OUTER_PARTITIONS:
        if not graph.sources[partition]:
            raise CheckError(f"no {SUM_RAM} read data found in {partition}")

        # Every bank and every fitter input bit are measured on their own, so one extra flop
        # on one bit fails.
        paths = {}
        for macro, bits in graph.sources[partition].items():
            bank = graph.cells[macro]
            distance, previous = graph.distances(bits)
            for label, bit in fitter:
                paths[(bank, label)] = trace(graph, previous, bit, bank) if bit in distance else None
        if all(path is None for path in paths.values()):
            raise CheckError(f"no path from {partition} sum SRAM read data to {pattern}")
        results[partition] = dict(sorted(paths.items(), key=lambda item: natural(" ".join(item[0]))))
    return fitter, results


def trace(graph, previous, bit, bank):
    stages = []
    while bit in previous:
        before, index, cost = previous[bit]
        if cost:
            stages.append(graph.labels.get((index, bit), graph.cells[index]))
        bit = before
    return [bank] + stages[::-1]


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def stem(label):
    return re.sub(r"\[\d+\]$", "", label)


def bit_list(labels):
    ranges = []
    for label in sorted(labels, key=natural):
        index = int(re.search(r"(\d+)\]$", label).group(1))
        if ranges and stem(label) == ranges[-1][0] and index == ranges[-1][2] + 1:
            ranges[-1][2] = index
        else:
            ranges.append([stem(label), index, index])
    spans = [f"{low}" if low == high else f"{low}-{high}" for _, low, high in ranges]
    return f"{ranges[0][0]}[{','.join(spans)}]"


def report_lines(mode, inputs, pattern, fitter, results):
    lines = [f"drain latency, {mode}", *[f"  input     {path}" for path in inputs],
             f"  fitter    {pattern} ({len(fitter)} bits)", f"  expected  {EXPECTED_EDGES} edges", ""]
    failed = False
    for partition, paths in results.items():
        figures = collections.Counter(len(path) - 1 if path else None for path in paths.values())
        good = set(figures) == {EXPECTED_EDGES}
        failed |= not good
        summary = ", ".join(f"{'no path' if figure is None else f'{figure} edges'} on {count} paths"
                            for figure, count in sorted(figures.items(), key=lambda item: item[0] or 0))
        lines.append(f"{partition}  {'PASS' if good else 'FAIL'}  {summary}")

        routes = collections.defaultdict(list)
        for (bank, label), path in paths.items():
            routes[tuple(stem(stage) for stage in path) if path else (bank, None)].append(label)
        for route, labels in routes.items():
            bits = f"{len(labels)} bits" if len(labels) == len(fitter) else bit_list(labels)
            if route[-1] is None:
                lines.append(f"  no path from {route[0]} to {bits}")
                continue
            lines.append(f"  {len(route) - 1} edges to {bits}")
            for edge, register in enumerate(route):
                lines.append(f"    E{edge:<3}{register}{f' ({SUM_RAM_READ})' if edge == 0 else ''}")
        lines.append("")
    lines.append(f"result  {'FAIL' if failed else 'PASS'}")
    return lines, failed


# =============================================================================
# Command line
# =============================================================================

def main():
    global SUM_RAM
    parser = argparse.ArgumentParser(description="Drain latency from outer partition sum SRAM to fitter input.")
    modes = parser.add_subparsers(dest="mode", required=True)
    rtl = modes.add_parser("rtl")
    rtl.add_argument("--design", required=True)
    netlist = modes.add_parser("netlist")
    netlist.add_argument("--top-netlist", required=True)
    netlist.add_argument("--partition-netlist", required=True)
    for mode in (rtl, netlist):
        mode.add_argument("--report")
        mode.add_argument("--liberty", action="append", help="Liberty read as library cells (repeatable)")
        mode.add_argument("--fitter-input", default=FITTER_INPUT, help="register name pattern (regex)")
        mode.add_argument("--sum-ram", default=None, help="sum bank macro whose read data starts the path")
    arguments = parser.parse_args()
    SUM_RAM = arguments.sum_ram or SUM_RAM


    try:
        liberty_files = [existing(path) for path in arguments.liberty or default_liberty()]
        liberty = {}
        for path in liberty_files:
            liberty.update(read_liberty(path))
        inputs = [arguments.design] if arguments.mode == "rtl" else \
            [arguments.top_netlist, arguments.partition_netlist]
        with tempfile.TemporaryDirectory(prefix="drain_latency_") as work:
            elaborate = elaborate_rtl if arguments.mode == "rtl" else elaborate_netlists
            module = elaborate(*inputs, liberty_files, pathlib.Path(work))
        graph = Graph(module, liberty)
        fitter, results = measure(graph, arguments.fitter_input)
        lines, failed = report_lines(arguments.mode, inputs, arguments.fitter_input, fitter, results)
        status = 1 if failed else 0
    except Exception as error:
        # A crash must never read as a latency figure, so it ends as "can't run" too.
        reason = str(error) if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
        lines = [f"drain latency, {arguments.mode}", f"result  CAN'T RUN  {reason}"]
        print(f"drain_latency: can't run: {reason}", file=sys.stderr)
        status = 2

    text = "\n".join(lines) + "\n"
    if status != 2:
        print(text, end="")
    if arguments.report:
        report = pathlib.Path(arguments.report)
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
