#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# chain_balance.py : scan chain balance across levels and description
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

SPINE_HEADER = re.compile(r"scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)(?: spine)?")
SEGMENT_HEADER = re.compile(r"scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)"
                            r" ([A-Za-z_][\w$.]*)/scan_in\[(\d+)\] (\d+) (\S+)")
PARTITION_HEADER = re.compile(r"scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)")
MEMBER = re.compile(r"  (\S+)")


class InputError(Exception):
    pass


class Chain:
    def __init__(self, index, scan_out, spine_count):
        self.index = index
        self.scan_out = scan_out
        self.spine_count = spine_count
        self.spine_flops = []
        self.partition = None
        self.partition_chain = None
        self.partition_count = 0
        self.latch = None


# =============================================================================
# Records
# =============================================================================

def record_lines(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")
    for number, line in enumerate(text.split("\n"), 1):
        if line.strip() == "" or line.startswith("#"):
            continue
        yield number, line.rstrip()


def read_partition(path):
    chains = {}
    lengths = {}
    current = None
    for number, line in record_lines(path):
        header = PARTITION_HEADER.fullmatch(line)
        member = MEMBER.fullmatch(line)
        if header:
            index, scan_out, length = (int(group) for group in header.groups())
            if index != scan_out or index in chains:
                raise InputError(f"{path}:{number}: chain header out of place: {line}")
            current = index
            chains[index] = []
            lengths[index] = length
        elif member and current is not None:
            chains[current].append(member.group(1))
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise InputError(f"{path} lists no chain")
    for index, length in lengths.items():
        if len(chains[index]) != length:
            raise InputError(f"{path}: chain {index} lists {len(chains[index])} flops, its header {length}")
    return chains


def read_top(path):
    chains = {}
    current = None
    for number, line in record_lines(path):
        segment = SEGMENT_HEADER.fullmatch(line)
        spine = SPINE_HEADER.fullmatch(line)
        member = MEMBER.fullmatch(line)
        if segment or spine:
            groups = (segment or spine).groups()
            index, scan_out, count = (int(group) for group in groups[:3])
            if index in chains:
                raise InputError(f"{path}:{number}: chain {index} listed twice")
            current = Chain(index, scan_out, count)
            if segment:
                current.partition = groups[3]
                current.partition_chain = int(groups[4])
                current.partition_count = int(groups[5])
                current.latch = groups[6]
            chains[index] = current
        elif member and current:
            current.spine_flops.append(member.group(1))
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise InputError(f"{path} lists no chain")
    for chain in chains.values():
        if len(chain.spine_flops) != chain.spine_count:
            raise InputError(f"{path}: chain {chain.index} lists {len(chain.spine_flops)} spine flops,"
                             f" its header {chain.spine_count}")
    return chains


# =============================================================================
# Description
# =============================================================================

def netlist_name(name):
    # The records hold layout names, whose brackets are escaped.
    return name.replace("\\[", "[").replace("\\]", "]")


def write_description(path, top, chains, partition_chains, clock):
    lines = [
        f"# scan chain description of {top}, plain text",
        "# One chain a block, elements in shift order from scan_in to scan_out, one a line:",
        "#   port      NAME",
        "#   flop      INSTANCE",
        "#   latch     INSTANCE active_low clock CLOCK (a lockup latch, no shift cycle)",
        "#   partition INSTANCE PIN_IN PIN_OUT FLOPS (its flops follow as INSTANCE/NAME)",
        "# Instance names are those of the routed netlist. Length counts the flops,",
        "# and a load or unload takes as many shift cycles.",
        f"chains {len(chains)}",
    ]
    for chain in chains:
        length = chain.spine_count + chain.partition_count
        lines.append(f"chain {chain.index} scan_in[{chain.index}] scan_out[{chain.scan_out}] length {length}"
                     f" shift_cycles {length}")
        lines.append(f"  port      scan_in[{chain.index}]")
        lines += [f"  flop      {netlist_name(flop)}" for flop in chain.spine_flops]
        if chain.partition:
            lines.append(f"  latch     {chain.latch} active_low clock {clock}")
            lines.append(f"  partition {chain.partition} scan_in[{chain.partition_chain}]"
                         f" scan_out[{chain.partition_chain}] {chain.partition_count}")
            lines += [f"  flop      {chain.partition}/{netlist_name(flop)}"
                      for flop in partition_chains[chain.partition_chain]]
        lines.append(f"  port      scan_out[{chain.scan_out}]")
        lines.append("end")
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the balance of a top's scan chains across its levels.")
    parser.add_argument("--top-record", required=True, help="the top's stitch record")
    parser.add_argument("--partition-record", required=True, help="the partition's chain record")
    parser.add_argument("--chains", type=int, default=20)
    parser.add_argument("--max-length", type=int, default=769, help="most flops, and shift cycles, of a chain")
    parser.add_argument("--share", type=float, default=5.0, help="largest deviation from the mean, percent")
    parser.add_argument("--design", default="botda")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--description", help="scan chain description to write")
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

    say(f"scan chains of {args.top_record}")
    say(f"partition chains of {args.partition_record}")
    try:
        partition_chains = read_partition(args.partition_record)
        top_chains = read_top(args.top_record)
        if sorted(top_chains) != list(range(args.chains)):
            raise InputError(f"{args.top_record} lists chains {sorted(top_chains)}, not 0 to {args.chains - 1}")
    except InputError as error:
        say(f"could not run: {error}")
        return finish(2, "CHAIN BALANCE FAIL (could not run)")

    chains = [top_chains[index] for index in range(args.chains)]
    faults = []

    # Consistency of the two records
    seen_flops = {}
    entered = {}
    for chain in chains:
        if chain.scan_out != chain.index:
            faults.append(f"chain {chain.index} leaves by scan_out[{chain.scan_out}]")
        for flop in chain.spine_flops:
            if flop in seen_flops:
                faults.append(f"{flop} stands in chains {seen_flops[flop]} and {chain.index}")
            seen_flops[flop] = chain.index
        if chain.partition is None:
            continue
        pin = f"{chain.partition}/scan_in[{chain.partition_chain}]"
        if pin in entered:
            faults.append(f"{pin} is entered by chains {entered[pin]} and {chain.index}")
        entered[pin] = chain.index
        if chain.partition_chain not in partition_chains:
            faults.append(f"chain {chain.index} enters {pin}, which the partition's record lacks")
            continue
        actual = len(partition_chains[chain.partition_chain])
        if chain.partition_count != actual:
            faults.append(f"chain {chain.index} counts {chain.partition_count} flops behind {pin},"
                          f" the partition's record {actual}")
            chain.partition_count = actual
    for partition in sorted({chain.partition for chain in chains if chain.partition}):
        for index in sorted(partition_chains):
            if f"{partition}/scan_in[{index}]" not in entered:
                faults.append(f"no chain enters {partition}/scan_in[{index}]")

    # Table
    totals = [chain.spine_count + chain.partition_count for chain in chains]
    mean = sum(totals) / len(totals)
    say("")
    say(f"{'chain':>5}  {'ports':<24} {'spine':>6} {'partition':<20} {'flops':>6} {'latch':>5}"
        f" {'total':>6} {'shift':>6} {'dev %':>6}")
    for chain, total in zip(chains, totals):
        ports = f"scan_in[{chain.index}]/scan_out[{chain.scan_out}]"
        where = f"{chain.partition}/scan_in[{chain.partition_chain}]" if chain.partition else "-"
        deviation = 100.0 * (total - mean) / mean
        text = (f"{chain.index:>5}  {ports:<24} {chain.spine_count:>6} {where:<20} {chain.partition_count:>6}"
                f" {1 if chain.latch else 0:>5} {total:>6} {total:>6} {deviation:>+6.2f}")
        misses = []
        if total > args.max_length:
            misses.append(f"over {args.max_length}")
        if abs(deviation) > args.share:
            misses.append(f"beyond {args.share:g}%")
        if misses:
            text += "  MISSED (" + ", ".join(misses) + ")"
            faults.append(f"chain {chain.index}: {total} flops, " + " and ".join(misses))
        say(text)
    say("")
    say(f"flops in chains   {sum(totals)} ({sum(chain.spine_count for chain in chains)} spine,"
        f" {sum(chain.partition_count for chain in chains)} in partitions)")
    say(f"lockup latches    {sum(1 for chain in chains if chain.latch)}")
    say(f"mean              {mean:.1f} flops")
    say(f"longest           {max(totals)} flops, so a load takes {max(totals)} shift cycles"
        f" (limit {args.max_length})")
    say(f"shortest          {min(totals)} flops")
    say(f"largest deviation {max(abs(100.0 * (total - mean) / mean) for total in totals):.2f}%"
        f" (limit {args.share:g}%)")

    if args.description:
        write_description(args.description, args.design, chains, partition_chains, args.clock)
        say(f"description       {args.description}")

    for fault in faults:
        say(f"fault: {fault}")
    if faults:
        return finish(1, f"CHAIN BALANCE FAIL ({len(faults)} faults)")
    return finish(0, "CHAIN BALANCE PASS")


if __name__ == "__main__":
    sys.exit(main())
