#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# path_classes.py : endpoint slacks grouped by unit and path class
# ------------------------------------------------------------------------------
"""Reads the endpoint list of endpoints.tcl and groups it by path class: the
start and end register names with bit indices and partition copies folded.
Exits 2 on an unreadable list."""

import argparse
import re
import sys

COPY = re.compile(r"^u_fiber\d/")
INDEX = re.compile(r"\[\d+\]")
PIN = re.compile(r"[A-Z][A-Z0-9_]*(\[\d+\])?")
CELL_SUFFIX = re.compile(r"(\$_[A-Z0-9_]+|_sdfrbpq_\d|_dfrbpq_\d)$")


def register(pin):
    head, cut, tail = pin.rpartition("/")
    name = head if cut and PIN.fullmatch(tail) else pin
    name = COPY.sub("u_fiberN/", name)
    name = INDEX.sub("[*]", name)
    return CELL_SUFFIX.sub("", name)


def unit(name):
    parts = re.split(r"[./]", name)
    kept = [part for part in parts if part.startswith("u_")]
    return ".".join(kept[:4]) if kept else "(top)"


def read(path):
    rows = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            rows.append((float(fields[0]), fields[1], fields[2]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="list written by scripts/endpoints.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        rows = read(args.endpoints)
        with open(args.endpoints) as text:
            header = [line.rstrip() for line in text if line.startswith("#")]
    except (OSError, ValueError) as error:
        print(f"PATH CLASSES FAIL ({error})")
        return 2

    classes = {}
    for slack, start, end in rows:
        key = (unit(register(end)), register(start), register(end))
        worst, count = classes.get(key, (slack, 0))
        classes[key] = (min(worst, slack), count + 1)

    lines = header + ["", f"{'slack':>8} {'ends':>5}  {'unit':<34} path class (start -> end)"]
    for (where, start, end), (worst, count) in sorted(classes.items(), key=lambda item: item[1][0]):
        lines.append(f"{worst:8.3f} {count:5d}  {where:<34} {start} -> {end}")
    lines.append(f"{len(rows)} endpoints in {len(classes)} classes")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[-12:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
