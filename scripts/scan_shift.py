#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py : scan shift simulation of a stitched netlist
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"

# Bits after the chain length that must match before a chain counts as seen
MARGIN = 64

SCAN_PORTS = ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out")


class CheckError(Exception):
    pass


# =============================================================================
# Netlist
# =============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.tied = set()


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path, modules):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    text = pathlib.Path(path).read_text(errors="replace")
    bodies = re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)(.*?)^\s*endmodule", text, re.M | re.S)
    if not bodies:
        raise CheckError(f"{path} holds no module")
    for name, body in bodies:
        module = Module(name)
        for direction, _, msb, lsb, names in DECLARATION.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for port in names.split(","):
                module.ports[port.strip()] = (direction, width)
        # Spare flops have their clock pins tied low and stand in no chain.
        ties = set()
        clocks = {}
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            module.instances.append((cell, instance.strip()))
            connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
            if cell.startswith("sg13g2_tie"):
                ties.update(net for net in connections.values() if net)
            elif "CLK" in connections:
                clocks[instance.strip()] = connections["CLK"]
        module.tied = {instance for instance, net in clocks.items() if net in ties}
        modules[name] = module


def count_cells(modules, name, pattern, memo=None, tied=False):
    memo = {} if memo is None else memo
    if name not in memo:
        total = 0
        for cell, instance in modules[name].instances:
            if cell in modules:
                total += count_cells(modules, cell, pattern, memo, tied)
            elif fnmatch.fnmatchcase(cell, pattern) and (instance in modules[name].tied) == tied:
                total += 1
        memo[name] = total
    return memo[name]


def leaf_cells(modules, name, found=None):
    found = set() if found is None else found
    for cell, _ in modules[name].instances:
        if cell in modules:
            leaf_cells(modules, cell, found)
        else:
            found.add(cell)
    return found


# =============================================================================
# Cell and SRAM models
# =============================================================================

def kit_models(cells):
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    stdcell = kit / "sg13g2_stdcell" / "verilog"
    sram = kit / "sg13g2_sram" / "verilog"
    models = [stdcell / "sg13g2_udp.v", stdcell / "sg13g2_stdcell.v"]
    unknown = []
    for cell in sorted(cells):
        if cell.startswith("sg13g2_"):
            continue
        if cell.startswith("RM_IHPSG13_1P_"):
            models += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / f"{cell}.v"]
        elif cell.startswith("RM_IHPSG13_2P_"):
            models += [sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", sram / f"{cell}.v"]
        else:
            unknown.append(cell)
    if unknown:
        raise CheckError(f"no model for {', '.join(unknown)}")
    unique = list(dict.fromkeys(models))
    for model in unique:
        if not model.is_file():
            raise CheckError(f"missing model {model}")
    return unique


# =============================================================================
# Bench
# =============================================================================

def write_harness(path, top):
    lines = [
        "// -----------------------------------------------------------------------------",
        f"// {path.name} : shift ports of {top.name}, other inputs tied low",
        "// -----------------------------------------------------------------------------",
        "module scan_shift_harness (",
        "  input  logic clk,",
        "  input  logic rst_n,",
        "  input  logic scan_en,",
        "  input  logic test_mode,",
        f"  input  logic [{top.ports['scan_in'][1] - 1}:0] scan_in,",
        f"  output logic [{top.ports['scan_out'][1] - 1}:0] scan_out",
        ");",
        "",
        f"  {top.name} u_dut (",
    ]
    connections = []
    for port, (direction, width) in top.ports.items():
        if port in SCAN_PORTS:
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            connections.append(f"    .{port} ({width}'d0)")
        else:
            connections.append(f"    .{port} ()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


# =============================================================================
# Trace
# =============================================================================

def read_trace(path, chains, cycles):
    if not os.path.isfile(path):
        raise CheckError(f"the simulation wrote no trace {path}")
    lines = pathlib.Path(path).read_text().split("\n")
    if lines[0].split() != ["chains", str(chains), "cycles", str(cycles)]:
        raise CheckError(f"trace {path} does not start with its sizes")
    if "end" not in lines:
        raise CheckError(f"trace {path} is cut short")
    rows = [line.split() for line in lines[1:lines.index("end")]]
    if len(rows) != cycles or any(len(row) != 2 or len(row[0]) != chains or len(row[1]) != chains for row in rows):
        raise CheckError(f"trace {path} has {len(rows)} good rows, not {cycles}")

    # Bit i of each number is cycle i, chain k is column -1 - k (MSB first)
    inputs, ones, known = [0] * chains, [0] * chains, [0] * chains
    for cycle, (driven, seen) in enumerate(rows):
        for chain in range(chains):
            bit = 1 << cycle
            if driven[-1 - chain] == "1":
                inputs[chain] |= bit
            elif driven[-1 - chain] != "0":
                raise CheckError(f"scan_in[{chain}] is {driven[-1 - chain]} in cycle {cycle}")
            if seen[-1 - chain] in "01":
                known[chain] |= bit
                if seen[-1 - chain] == "1":
                    ones[chain] |= bit
    return inputs, ones, known


def delay_of(pattern, ones, known, cycles):
    """The least delay after which the output repeats the pattern to the end."""
    full = (1 << cycles) - 1
    for delay in range(cycles - MARGIN + 1):
        window = full & ~((1 << delay) - 1)
        if known & window != window:
            continue
        if (ones ^ (pattern << delay)) & window == 0:
            return delay
    return None


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Flush a pseudo-random pattern through every scan chain.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--simulate", default=os.environ.get("GATE_SIMULATE", ""),
                        help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--work", required=True, help="folder for the harness, file list and trace")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flop-cells", default="sg13g2_sdf*")
    parser.add_argument("--expect", help="chain record of the flow: SCAN_IN SCAN_OUT LENGTH a line, or the"
                        " top's with SCAN_IN SCAN_OUT SPINE_FLOPS PARTITION_PIN PARTITION_FLOPS LATCH")
    parser.add_argument("--level-chains", type=int, default=4, help="chains of one level, balanced together")
    parser.add_argument("--balance-pct", type=float, default=5.0)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    def finish(status, verdict):
        say(verdict)
        if args.report:
            pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
        return status

    try:
        if not args.simulate:
            raise CheckError("no simulator command given (--simulate or GATE_SIMULATE)")

        # Netlist and flop count
        modules = {}
        for path in args.netlist:
            read_netlist(path, modules)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in {', '.join(args.netlist)}")
        top = modules[args.top]
        for port in SCAN_PORTS:
            if port not in top.ports:
                raise CheckError(f"{args.top} has no port {port}")
        for port in ("scan_in", "scan_out"):
            if top.ports[port][1] != args.chains:
                raise CheckError(f"{port} of {args.top} is {top.ports[port][1]} bits wide, not {args.chains}")
        flops = count_cells(modules, args.top, args.flop_cells)
        if flops == 0:
            raise CheckError(f"{args.top} holds no {args.flop_cells} cell")
        spares = count_cells(modules, args.top, args.flop_cells, tied=True)
        say(f"netlist {' '.join(args.netlist)}: {flops} scan flops, {args.chains} chains, "
            f"{spares} more with their clock tied low")

        # Bench
        work = pathlib.Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        harness = work / "scan_shift_harness.sv"
        trace = work / "scan_shift_trace.txt"
        files = work / "scan_shift_files.f"
        cycles = flops + MARGIN
        write_harness(harness, top)
        entries = ["+define+FUNCTIONAL", f"+define+SCAN_CHAINS={args.chains}", f"+define+SCAN_CYCLES={cycles}",
                   f"+record={trace.resolve()}"]
        entries += [f"-v {model}" for model in kit_models(leaf_cells(modules, args.top))]
        entries += [str(pathlib.Path(path).resolve()) for path in args.netlist]
        entries += [str(harness.resolve()), str(BENCH)]
        files.write_text("\n".join(entries) + "\n")
        if trace.exists():
            trace.unlink()

        # Simulation
        command = args.simulate.format(files=shlex.quote(str(files.resolve())), top="scan_shift_tb", seed=args.seed)
        say(f"simulation: {cycles} shift cycles, seed {args.seed}")
        log = work / "scan_shift_sim.log"
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation took over {args.timeout} s; see {log}")
        if result.returncode != 0:
            tail = log.read_text(errors="replace").strip().split("\n")[-5:]
            raise CheckError(f"the simulation exited {result.returncode}; see {log}\n  " + "\n  ".join(tail))
        inputs, ones, known = read_trace(trace, args.chains, cycles)

        # Chains
        missed = 0
        lengths = []
        for chain in range(args.chains):
            delay = delay_of(inputs[chain], ones[chain], known[chain], cycles)
            lengths.append(delay)
            if delay is not None:
                say(f"  chain {chain:2d}: scan_in[{chain}] to scan_out[{chain}] {delay:6d} flops")
                continue
            missed += 1
            others = [(other, delay_of(inputs[other], ones[chain], known[chain], cycles))
                      for other in range(args.chains) if other != chain]
            crossed = [f"scan_in[{other}] after {found} cycles" for other, found in others if found is not None]
            if crossed:
                say(f"  chain {chain:2d}: scan_out[{chain}] carries the pattern of {', '.join(crossed)}")
            else:
                unknown = cycles - bin(known[chain]).count("1")
                say(f"  chain {chain:2d}: the pattern of scan_in[{chain}] never reaches scan_out[{chain}]"
                    f" ({unknown} of {cycles} samples unknown)")

        found = [length for length in lengths if length is not None]
        if len(found) == args.chains:
            if sum(found) != flops:
                missed += 1
                say(f"chains hold {sum(found)} flops, the netlist {flops}")
            else:
                say(f"chains hold every one of the {flops} scan flops")

            for first in range(0, args.chains, args.level_chains):
                group = found[first:first + args.level_chains]
                spread = 100.0 * (max(group) - min(group)) / max(group)
                verdict = "within" if spread <= args.balance_pct else "beyond"
                say(f"chains {first} to {first + len(group) - 1}: {min(group)} to {max(group)} flops,"
                    f" spread {spread:.1f}% ({verdict} {args.balance_pct:g}%)")
                if spread > args.balance_pct:
                    missed += 1

        if args.expect:
            if not os.path.isfile(args.expect):
                raise CheckError(f"missing chain record {args.expect}")
            # A chain ahead of a partition counts its spine segment and the
            # partition chain behind the lockup latch, which takes no cycle.
            headers = (re.compile(r"scan_in\[(\d+)\] scan_out\[\d+\] (\d+)(?: spine)?"),
                       re.compile(r"scan_in\[(\d+)\] scan_out\[\d+\] (\d+) \S+/scan_in\[\d+\] (\d+) \S+"))
            expected = {}
            for line in pathlib.Path(args.expect).read_text().split("\n"):
                for header in headers:
                    match = header.fullmatch(line.rstrip())
                    if match:
                        expected[int(match.group(1))] = sum(int(count) for count in match.groups()[1:])
            if sorted(expected) != list(range(args.chains)):
                raise CheckError(f"chain record {args.expect} lists chains {sorted(expected)}")
            for chain in range(args.chains):
                if lengths[chain] != expected[chain]:
                    missed += 1
                    say(f"chain {chain}: {lengths[chain]} flops, the flow's record {expected[chain]}")
            say(f"chain record {args.expect} compared")

    except CheckError as error:
        say(f"could not run: {error}")
        return finish(2, "SCAN SHIFT FAIL (could not run)")

    if missed:
        return finish(1, f"SCAN SHIFT FAIL ({missed} missed)")
    return finish(0, "SCAN SHIFT PASS")


if __name__ == "__main__":
    sys.exit(main())
