#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# close_lockup.py : netlist copy with one lockup latch held closed
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# The gate goes to the latch's own tied-high reset net, so the latch never
# opens and its chain carries no pattern past it.
LATCH = r"^\s*sg13g2_dl\w+\s+{name}\s*\((.*?)\);"
GATE = re.compile(r"\.GATE_N\s*\(([^()]*)\)")
RESET = re.compile(r"\.RESET_B\s*\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description="Tie the gate of one lockup latch high.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--latch", default="scan_lockup_u_fiber0_0")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    match = re.search(LATCH.format(name=re.escape(args.latch)), text, re.M | re.S)
    if not match:
        sys.exit(f"{args.netlist} has no latch {args.latch}")
    body = match.group(1)
    gate = GATE.search(body)
    reset = RESET.search(body)
    if not gate or not reset:
        sys.exit(f"{args.latch} has no GATE_N or RESET_B connection")

    replaced = GATE.sub(lambda _: f".GATE_N({reset.group(1).strip()} )", body, count=1)
    pathlib.Path(args.output).write_text(text[:match.start(1)] + replaced + text[match.end(1):])
    print(f"{args.latch}: GATE_N {gate.group(1).strip()} -> {reset.group(1).strip()}")


if __name__ == "__main__":
    main()
