#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sram_floor.py : SRAM read floor of the clock period from Liberty
# ------------------------------------------------------------------------------
"""Reads each SRAM's clock-to-output tables and the capturing flop's setup
tables, and gives the shortest period that a read registered at the pins
allows: access times the late derate, plus setup and uncertainty, over the
whole of each table. The design's own slews and loads decide where in that
range a path lies, which only timing shows. Exits 2 when a table is not
found."""

import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def groups(text):
    """Liberty as nested (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", "", {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            stack[-1][2][token] = tokens[index + 2].strip('"')
            index += 4 if index + 3 < len(tokens) and tokens[index + 3] == ";" else 3
            continue
        if following == "(":
            close = tokens.index(")", index)
            arguments = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, ",".join(arguments), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue
        index += 1
    return root


def find(group, kind, name=None):
    for child in group[3]:
        if child[0] == kind and (name is None or re.fullmatch(name, child[1])):
            yield child


def table_values(group):
    numbers = []
    for argument in group[2].get("values", []):
        for item in argument:
            numbers += [float(value) for value in item.split(",") if value.strip()]
    return numbers


def arcs(library, cell, pin, kinds, timing_types):
    values = []
    for cell_group in find(library, "cell", cell):
        holders = []
        for kind in ("pin", "bus"):
            holders += list(find(cell_group, kind, pin))
        for bus in find(cell_group, "bus"):
            holders += list(find(bus, "pin", pin))
        for holder in holders:
            for timing in find(holder, "timing"):
                if timing[2].get("timing_type", "combinational") not in timing_types:
                    continue
                for kind in kinds:
                    for table in find(timing, kind):
                        values += table_values(table)
    return values


def load(path):
    with open(path) as text:
        return next(find(groups(text.read()), "library"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sram", action="append", required=True, help="LIBERTY:CELL:OUTPUT_PIN_REGEX")
    parser.add_argument("--flop", required=True, help="LIBERTY:CELL:DATA_PIN")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--derate", type=float, default=1.05)
    parser.add_argument("--uncertainty", type=float, default=0.30)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        flop_path, flop_cell, flop_pin = args.flop.split(":")
        setup = arcs(load(flop_path), flop_cell, flop_pin, ("rise_constraint", "fall_constraint"),
                     ("setup_rising",))
        if not setup:
            raise ValueError(f"no setup table of {flop_cell}/{flop_pin}")
        setup_max = max(setup)
        lines.append(f"capturing flop {flop_cell}/{flop_pin}: setup {min(setup):.3f} to {setup_max:.3f} ns")
        lines.append(f"period {args.period:.4f} ns, late derate {args.derate}, uncertainty {args.uncertainty:.2f} ns")
        lines.append("")
        lines.append(f"{'SRAM':<36} {'access, ns':>14} {'floor, ns':>14} {'margin, ns':>14}")
        for item in args.sram:
            path, cell, pin = item.split(":")
            access = arcs(load(path), cell, pin, ("cell_rise", "cell_fall"), ("rising_edge",))
            if not access:
                raise ValueError(f"no clock-to-output table of {cell}/{pin}")
            low, high = min(access), max(access)
            floor_low = low * args.derate + setup_max + args.uncertainty
            floor_high = high * args.derate + setup_max + args.uncertainty
            lines.append(f"{cell:<36} {low:6.3f}..{high:6.3f} {floor_low:6.3f}..{floor_high:6.3f} "
                         f"{args.period - floor_high:+6.3f}..{args.period - floor_low:+6.3f}")
    except (OSError, ValueError, StopIteration) as error:
        print(f"SRAM FLOOR FAIL ({error})")
        return 2
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
