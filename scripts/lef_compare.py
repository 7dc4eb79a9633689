#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_compare.py : two abstracts equal but for the order of their pins
# -----------------------------------------------------------------------------
"""Exits 0 when both LEF files hold the same pins, each with the same lines,
and the same text outside the pins; otherwise prints the first differences
and exits 1."""

import re
import sys

PIN = re.compile(r"\n  PIN (\S+)\n(.*?)\n  END \1", re.S)


def read(path):
    text = open(path).read()
    pins = {}
    for name, body in PIN.findall(text):
        if name in pins:
            raise SystemExit(f"{path}: pin {name} twice")
        pins[name] = sorted(line.strip() for line in body.split("\n"))
    if not pins:
        raise SystemExit(f"{path}: no pins")
    return pins, PIN.sub("", text)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: lef_compare.py BEFORE.lef AFTER.lef")
    before, before_rest = read(sys.argv[1])
    after, after_rest = read(sys.argv[2])
    problems = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            problems.append(f"pin {name} gone")
        elif name not in before:
            problems.append(f"pin {name} new")
        elif before[name] != after[name]:
            problems.append(f"pin {name} changed")
    if before_rest != after_rest:
        problems.append("text outside the pins changed")
    for line in problems[:20]:
        print(line)
    print(f"{len(before)} pins compared, {len(problems)} differences")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
