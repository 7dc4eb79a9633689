#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swap_scan_inputs.py : netlist copy with two scan inputs swapped
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# Any two distinct scan inputs swapped either cross two chains or cut a loop
# out of one, so the copy can never pass the shift simulation.
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SCD\s*\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description="Swap the SCD nets of the first and last scan flops.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    flops = [match for match in SCAN_FLOP.finditer(text) if SCAN_INPUT.search(match.group(3))]
    if len(flops) < 2:
        sys.exit(f"{args.netlist} has fewer than two scan flops")
    first, last = flops[0], flops[-1]
    first_net = SCAN_INPUT.search(first.group(3)).group(1).strip()
    last_net = SCAN_INPUT.search(last.group(3)).group(1).strip()
    if first_net == last_net:
        sys.exit(f"{first.group(2)} and {last.group(2)} share the scan input {first_net}")

    # Copy with both bodies replaced
    pieces = []
    position = 0
    for match, net in ((first, last_net), (last, first_net)):
        body_start = match.start(3)
        body = match.group(3)
        replaced = SCAN_INPUT.sub(lambda _: f".SCD({net} )", body, count=1)
        pieces += [text[position:body_start], replaced]
        position = match.end(3)
    pieces.append(text[position:])
    pathlib.Path(args.output).write_text("".join(pieces))
    print(f"{first.group(2)}: SCD {first_net} -> {last_net}")
    print(f"{last.group(2)}: SCD {last_net} -> {first_net}")


if __name__ == "__main__":
    main()
