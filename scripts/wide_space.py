#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# wide_space.py : TopMetal2 space beside wide lines (TM2.bR)
# -----------------------------------------------------------------------------
"""Check the kit's rule TM2.bR on a GDS.

A TopMetal2 line wider than 5.0 um keeps 5.0 um from any TopMetal2 shape that
runs beside it for more than 50.0 um (not checked within IND). The values are
read from the kit's DRC rule table. The kit's deck measures the wide lines
against all lines in one two-layer check, which reports no space between two
wide lines, so the check is made here: every space below the value with a
parallel run above the limit is reported when one of its two edges lies on a
wide line.

With --fault the check runs on a GDS of its own with five pairs of lines and
must find exactly the two that break the rule.
"""

import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db

RULES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"

TOPMETAL2 = (134, 0)
INDUCTOR  = (27, 0)

# Pairs of lines 100 um long (first width, second width, space, run) in um,
# and whether each breaks the rule
FAULT_PAIRS = [
    (10.0, 10.0, 4.0, 100.0, True),
    (10.0, 3.0, 4.0, 100.0, True),
    (3.0, 3.0, 4.0, 100.0, False),
    (10.0, 10.0, 4.0, 40.0, False),
    (10.0, 10.0, 5.0, 100.0, False),
]


def rule_values():
    table = json.loads(RULES.read_text())

    def find(node):
        if isinstance(node, dict):
            if "TM2_bR" in node:
                return node
            for value in node.values():
                found = find(value)
                if found:
                    return found
        return None

    rules = find(table)
    if rules is None:
        sys.exit(f"wide_space: FAIL no TM2_bR in {RULES}")
    return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])


def write_fault(path: Path) -> list:
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wide_space_fault")
    layer = layout.layer(*TOPMETAL2)
    expected = []
    y = 0.0
    for first, second, space, run, breaks in FAULT_PAIRS:
        top.shapes(layer).insert(db.DBox(0.0, y, 100.0, y + first))
        top.shapes(layer).insert(db.DBox(100.0 - run, y + first + space, 100.0, y + first + space + second))
        if breaks:
            expected.append(y + first + space / 2)
        y += first + space + second + 20.0
    layout.write(str(path))
    return expected


def check(gds: Path, top_name: str):
    space, width, run = rule_values()
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        sys.exit(f"wide_space: FAIL no cell {top_name} in {gds}")
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        sys.exit(f"wide_space: FAIL no TopMetal2 in {gds}")
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    inductor_layer = layout.find_layer(*INDUCTOR)
    if inductor_layer is not None:
        metal -= db.Region(top.begin_shapes_rec(inductor_layer))

    to_dbu = lambda value: int(round(value / layout.dbu))
    half = to_dbu(width / 2)
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()

    pairs = metal.space_check(to_dbu(space), False, db.Metrics.Euclidian, None, to_dbu(run) + 1, None)
    markers = []
    for pair in pairs.each():
        near = db.Edges([pair.first, pair.second])
        if not near.interacting(wide_edges).is_empty():
            box = pair.bbox()
            markers.append((pair.distance() * layout.dbu, box.center().x * layout.dbu,
                            box.center().y * layout.dbu, box.width() * layout.dbu, box.height() * layout.dbu))
    return (space, width, run), metal.count(), wide.count(), pairs.count(), markers


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--top", default=None)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()

    args.report.parent.mkdir(parents=True, exist_ok=True)
    gds, top = args.gds, args.top
    expected = None
    if args.fault:
        gds = args.report.with_suffix(".gds")
        top = "wide_space_fault"
        expected = write_fault(gds)
    if gds is None or not gds.is_file():
        print(f"wide_space: FAIL no GDS {gds}")
        return 1

    (space, width, run), shapes, wide, pairs, markers = check(gds, top)
    lines = [f"TM2.bR space {space} um beside lines wider than {width} um over runs above {run} um",
             f"gds {gds}",
             f"TopMetal2 polygons {shapes}, wide {wide}, spaces below {space} um with runs above {run} um {pairs}",
             f"markers {len(markers)}"]
    for distance, x, y, length, height in markers:
        lines.append(f"  TM2.bR space {distance:.2f} um at ({x:.2f}, {y:.2f}) over {max(length, height):.2f} um")
    if shapes == 0:
        lines.append("wide_space: FAIL no TopMetal2 shapes")
        verdict = 1
    elif args.fault:
        found = sorted(round(y, 2) for _, _, y, _, _ in markers)
        verdict = 0 if found == sorted(round(y, 2) for y in expected) else 1
        lines.append(f"fault pairs expected at y {expected}, found at y {found}")
        lines.append("wide_space: " + ("FAIL" if verdict else "PASS") + " on the fault GDS")
    else:
        verdict = 1 if markers else 0
        lines.append("wide_space: " + ("FAIL" if verdict else "PASS") + f" {gds}")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return verdict


if __name__ == "__main__":
    sys.exit(main())
