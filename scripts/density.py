#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# density.py : metal density figures and the density deck's verdict
# -----------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# drawn layers, from the kit's sg13g2.map
METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0),
          "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0)}

# The deck's MFil.h and MFil.k windows are MFil_h_w (800 um) wide, stepped by half of that.
WINDOW_UM = 800.0
STEP_UM = 400.0

# The deck writes the slit categories on every run, and the others only when a rule fires.
WRITTEN = [f"Slt.i_{metal}" for metal in ("M1", "M2", "M3", "M4", "M5", "TM1", "TM2")]

# The block is not filled, so the minimum-density rules are left to the chip's fill.
LEFT_TO_FILL = re.compile(r"AFil\.g2?|GFil\.g|M[1-5]\.j|M[1-5]Fil\.h|TM[12]\.c")


class DensityError(Exception):
    pass


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DensityError(f"cannot read density report {path}: {error}")
    descriptions = {category.findtext("name"): category.findtext("description", "")
                    for category in root.iter("category")}
    missing = [name for name in WRITTEN if name not in descriptions]
    if missing:
        raise DensityError(f"{path} is not a report of the density deck, missing {', '.join(missing)}")

    fired = {}
    for item in root.iterfind("items/item"):
        name = item.findtext("category", "").strip("'")
        rule = fired.setdefault(name, {"description": descriptions.get(name, ""), "count": 0, "ratios": []})
        rule["count"] += 1
        rule["ratios"] += [float(match.group(1)) for value in item.iterfind("values/value")
                           if (match := re.search(r"ratio_percent\s*:\s*([-\d.]+)", value.text or ""))]
    return fired


def starts(low, high, size, step):
    """Window origins on one axis, ending with one flush with the far edge as the deck's do."""
    points = list(range(low, high - size + 1, step)) or [low]
    return points if points[-1] + size >= high else points + [high - size]


def measure(path, top):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top):
        raise DensityError(f"{path} has no cell {top}")
    cell = layout.cell(top)

    # chip area as the deck takes it: prBoundary, then EdgeSeal boundary, then the extent
    indices = [layout.find_layer(189, 0), layout.find_layer(39, 4)]
    boundaries = [cell.bbox(index) for index in indices if index is not None]
    area = next((box for box in boundaries if not box.empty()), cell.bbox())

    size, step = round(WINDOW_UM / layout.dbu), round(STEP_UM / layout.dbu)
    windows = [db.Box(x, y, x + size, y + size) & area
               for x in starts(area.left, area.right, size, step)
               for y in starts(area.bottom, area.top, size, step)]
    figures = {}
    for name, (number, datatype) in METALS.items():
        index = layout.find_layer(number, datatype)
        region = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
        region.merge()
        ratios = [100.0 * region.area(window) / window.area() for window in windows]
        figures[name] = (100.0 * region.area(area) / area.area(), min(ratios), max(ratios))
    return area.to_dtype(layout.dbu), len(windows), figures


def main():
    parser = argparse.ArgumentParser(description="Density figures of a GDS and the verdict of the kit's deck")
    parser.add_argument("gds")
    for option in ("--top", "--report", "--out"):
        parser.add_argument(option, required=True)
    args = parser.parse_args()
    try:
        fired = read_report(args.report)
        area, count, figures = measure(args.gds, args.top)
    except (DensityError, RuntimeError) as error:
        print(f"DENSITY FAIL: {error}", file=sys.stderr)
        return 1
    failed = sorted(name for name in fired if not LEFT_TO_FILL.fullmatch(name))

    lines = [f"Metal density of {args.top}", f"  layout   {args.gds}, {area.width():.2f} x {area.height():.2f} um",
             "  counted  drawing datatype of each layer, merged flat",
             f"  windows  {count} of {WINDOW_UM:.0f} x {WINDOW_UM:.0f} um, step {STEP_UM:.0f} um", "",
             "layer      density %  lowest window %  highest window %",
             "---------  ---------  ---------------  ----------------"]
    lines += [f"{name:<9}  {total:9.2f}  {low:15.2f}  {high:16.2f}" for name, (total, low, high) in figures.items()]
    lines += ["", "Rules that fired in the kit's deck, with its figures:", "",
              "rule        count  lowest %  highest %  verdict  description",
              "----------  -----  --------  ---------  -------  -----------"]
    for name, rule in sorted(fired.items()):
        low, high = (f"{min(rule['ratios']):.2f}", f"{max(rule['ratios']):.2f}") if rule["ratios"] else ("-", "-")
        verdict = "fail" if name in failed else "fill"
        lines.append(f"{name:<10}  {rule['count']:5}  {low:>8}  {high:>9}  {verdict:<7}  {rule['description']}")
    lines += ["", f"Left to the chip's fill: {', '.join(sorted(set(fired) - set(failed))) or 'none'}",
              f"DENSITY {'FAIL on ' + ', '.join(failed) if failed else 'PASS'}"]
    print("\n".join(lines))
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
