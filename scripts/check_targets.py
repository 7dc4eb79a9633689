#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_targets.py : layout targets that sign-off does not measure
# -----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import json
import os
import re
import sys

# =============================================================================
# Targets
# =============================================================================

UTILIZATION_PCT      = 52.0      # standard cells over the core less the SRAMs
UTILIZATION_BAND_PCT = 2.0       # either side of the target
CHANNEL_MAX_UM       = 40.0
HOLD_SHARE_PCT       = 10.0      # of the level's standard-cell area
IR_SHARE_PCT         = 1.5       # of the supply, in each level
SUPPLY_VOLTS         = 1.20      # typical corner, where the drop is judged

NOT_LOGIC = ["sg13g2_fill_*", "sg13g2_decap_*"]


class CheckError(Exception):
    pass


def need(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing {what} {path or '(not named)'}")
    return path


# =============================================================================
# LEF
# =============================================================================

class Library:
    def __init__(self):
        self.macros = {}
        self.layers = []
        self.layer_types = {}
        self.min_widths = {}
        self.densities = {}


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        with open(need(path, "LEF"), errors="replace") as handle:
            lines = [line.split("#", 1)[0].split() for line in handle]
        layer = macro = None
        for words in lines:
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
                library.layers.append(layer)
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                library.macros[macro] = {"class": "", "size": (0.0, 0.0)}
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "TYPE":
                library.layer_types[layer] = words[1]
            elif layer and words[0] == "WIDTH" and len(words) >= 2 and layer not in library.min_widths:
                library.min_widths[layer] = float(words[1])
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                library.densities[layer] = float(words[2])
            elif macro and words[0] == "CLASS":
                library.macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[0] == "SIZE":
                library.macros[macro]["size"] = (float(words[1]), float(words[3]))
    return library


def macro_area(library, master):
    if master not in library.macros:
        raise CheckError(f"no LEF macro {master}")
    width, height = library.macros[master]["size"]
    return width * height


# =============================================================================
# DEF
# =============================================================================

class Layout:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.components = []
        self.vias = {}
        self.shapes = {}
        self.via_sites = {}


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path, nets=()):
    text = re.sub(r"(^|\s)#.*$", "", open(need(path, "DEF"), errors="replace").read(), flags=re.M)
    layout = Layout()

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise CheckError(f"{path} has no UNITS")
    layout.units = int(match.group(1))
    match = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise CheckError(f"{path} has no rectangular DIEAREA")
    layout.die = tuple(int(value) / layout.units for value in match.groups())

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else None

    components = section("COMPONENTS")
    if components is None:
        raise CheckError(f"{path} has no COMPONENTS")
    for words in statements(components):
        if words[0] != "-":
            continue
        entry = {"name": words[1].replace("\\", ""), "master": words[2], "placed": None}
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                entry["placed"] = (int(words[at + 2]) / layout.units, int(words[at + 3]) / layout.units,
                                   words[at + 5])
        layout.components.append(entry)

    for words in statements(section("VIAS") or ""):
        if words[0] != "-":
            continue
        layout.vias[words[1]] = via_geometry(words, layout.units)

    if nets:
        special = section("SPECIALNETS")
        if special is None:
            raise CheckError(f"{path} has no SPECIALNETS")
        for words in statements(special):
            if words[0] != "-" or words[1] not in nets:
                continue
            shapes, sites = read_special_wires(words, layout)
            layout.shapes[words[1]] = shapes
            layout.via_sites[words[1]] = sites
        for net in nets:
            if net not in layout.shapes:
                raise CheckError(f"{path} has no special net {net}")
    return layout


def via_geometry(words, units):
    """Layers, cut count and half extent of a DEF via, from its rule or its rectangles."""
    def numbers(keyword, count):
        at = words.index(keyword)
        return [int(value) / units for value in words[at + 1:at + 1 + count]]

    # A generated via without ROWCOL has a single cut
    if "CUTSIZE" in words:
        rows, columns = 1, 1
        if "ROWCOL" in words:
            rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
        cut_width, cut_height = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2) if "CUTSPACING" in words else (0.0, 0.0)
        enclosure = numbers("ENCLOSURE", 4) if "ENCLOSURE" in words else [0.0] * 4
        array_x = columns * cut_width + (columns - 1) * space_x
        array_y = rows * cut_height + (rows - 1) * space_y
        half = (array_x / 2 + max(enclosure[0], enclosure[2]), array_y / 2 + max(enclosure[1], enclosure[3]))
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        return {"layers": layers, "cuts": rows * columns, "half": half}

    rects = []
    for at, word in enumerate(words):
        if word == "RECT":
            values = [int(value) / units for value in words[at + 2:at + 10] if value not in ("(", ")")]
            rects.append((words[at + 1], values))
    if not rects:
        return {"layers": [], "cuts": 1, "half": (0.0, 0.0)}
    layers = list(dict.fromkeys(layer for layer, _ in rects))
    counts = {layer: sum(1 for name, _ in rects if name == layer) for layer in layers}
    half = (max(max(abs(values[0]), abs(values[2])) for _, values in rects),
            max(max(abs(values[1]), abs(values[3])) for _, values in rects))
    return {"layers": layers, "cuts": min(counts.values()), "half": half}


def read_special_wires(words, layout):
    """Rectangles by layer, and cuts by via site, of one special net in microns."""
    shapes, sites = {}, {}
    units = layout.units
    count = len(words)
    index = 0
    while index < count:
        word = words[index]

        # Wire: layer, width, then points, vias and options up to the next wire
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < count:
            layer, width = words[index + 1], int(words[index + 2]) / units
            index += 3
            points = []
            while index < count and words[index] != "NEW":
                token = words[index]
                if token == "+":
                    if index + 1 < count and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                        continue
                    break
                if token == "(":
                    close = words.index(")", index)
                    last = points[-1] if points else (0.0, 0.0)
                    x, y = words[index + 1], words[index + 2]
                    points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
                    index = close + 1
                    continue
                if token in layout.vias and points:
                    via = layout.vias[token]
                    pair = (via["layers"][0], via["layers"][-1])
                    sites.setdefault(pair, []).append((points[-1][0], points[-1][1], via["half"], via["cuts"]))
                index += 1
            half = width / 2
            for start, end in zip(points, points[1:]):
                shapes.setdefault(layer, []).append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                                     max(start[0], end[0]) + half, max(start[1], end[1]) + half))
            continue

        # Rectangle: RECT layer ( x y ) ( x y )
        if word == "RECT" and index + 9 < count:
            layer = words[index + 1]
            values = [int(value) / units for value in words[index + 2:index + 10] if value not in ("(", ")")]
            shapes.setdefault(layer, []).append((min(values[0], values[2]), min(values[1], values[3]),
                                                 max(values[0], values[2]), max(values[1], values[3])))
            index += 10
            continue
        index += 1
    return shapes, sites


def standard_cells(layout, library, exclude=NOT_LOGIC):
    cells = []
    for component in layout.components:
        master = library.macros.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF macro {component['master']}")
        if master["class"].startswith("CORE") and not any(fnmatch.fnmatch(component["master"], pattern)
                                                          for pattern in exclude):
            cells.append(component)
    return cells


# =============================================================================
# Checks
# =============================================================================

def check_utilization(args, say):
    library = read_lef(args.lef)
    layout = read_def(args.def_file)
    core = layout.die
    if args.core_area:
        core = tuple(float(value) for value in args.core_area.split())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(macro_area(library, cell["master"]) for cell in standard_cells(layout, library))
    macros = [component for component in layout.components
              if library.macros[component["master"]]["class"].startswith("BLOCK")]
    free_area = core_area - sum(macro_area(library, macro["master"]) for macro in macros)
    if free_area <= 0:
        raise CheckError(f"the macros of {args.def_file} fill its core")
    utilization = 100.0 * cell_area / free_area
    low, high = args.target - args.band, args.target + args.band
    say(f"{args.def_file}: {cell_area:.0f} um2 of cells in {free_area:.0f} um2 "
        f"({core_area:.0f} um2 of core less {len(macros)} macros)")
    say(f"utilization {utilization:.1f}% (target {args.target:g}%, {low:g} to {high:g}%)")
    return 0 if low <= utilization <= high else 1


def check_channels(args, say):
    library = read_lef(args.lef)
    layout = read_def(args.def_file)
    boxes = {}
    for component in layout.components:
        if component["master"] != args.partition:
            continue
        if component["placed"] is None:
            raise CheckError(f"{component['name']} is not placed")
        width, height = library.macros[args.partition]["size"] if args.partition in library.macros else (0, 0)
        if not width:
            raise CheckError(f"no LEF macro {args.partition}")
        x, y, orientation = component["placed"]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[component["name"]] = (x, y, x + width, y + height)
    missed = 0
    for pair in args.pair:
        left, right = pair.split(":")
        for name in (left, right):
            if name not in boxes:
                raise CheckError(f"no placed {args.partition} named {name} in {args.def_file}")
        if boxes[left][0] > boxes[right][0]:
            left, right = right, left
        overlap = min(boxes[left][3], boxes[right][3]) - max(boxes[left][1], boxes[right][1])
        gap = boxes[right][0] - boxes[left][2]
        fault = ""
        if overlap <= 0:
            fault = ", not side by side"
        elif gap < 0:
            fault = ", overlapping"
        elif gap > args.max_channel + 1e-6:
            fault = f", over {args.max_channel:g} um"
        say(f"channel {left} to {right}: {gap:.2f} um{fault}")
        missed += bool(fault)
    return 1 if missed else 0


def check_hold_buffers(args, say):
    library = read_lef(args.lef)
    layout = read_def(args.def_file)
    cells = standard_cells(layout, library)
    total = sum(macro_area(library, cell["master"]) for cell in cells)
    pattern = re.compile(args.hold_names)
    holds = [cell for cell in cells if pattern.fullmatch(cell["name"])]
    area = sum(macro_area(library, cell["master"]) for cell in holds)
    share = 100.0 * area / total if total else 0.0
    say(f"{args.def_file}: {len(holds)} hold buffers, {area:.0f} um2, {share:.2f}% of {total:.0f} um2 of cells"
        f" (limit {args.max_share:g}%)")
    return 0 if share < args.max_share else 1


def check_ir(args, say):
    missed = 0
    if args.signoff_report:
        report = json.load(open(need(args.signoff_report, "sign-off report")))
        figures = dict(report.get("figures", {}))
        figures.update(report.get("checks", {}).get("ir", {}).get("figures", {}))
        if "ir_drop_pct" not in figures:
            raise CheckError(f"{args.signoff_report} has no ir_drop_pct; the ir check has not run")
        drop = float(figures["ir_drop_pct"])
        say(f"{args.signoff_report}: static drop {drop:.2f}% (share {args.share:g}%)")
        missed += drop > args.share
    for path in args.voltage:
        net = os.path.basename(path).split(".")[0]
        ground = net in args.ground
        with open(need(path, "voltage file")) as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            raise CheckError(f"{path} holds no voltages")
        worst = max(rows, key=lambda row: float(row["Voltage"]) if ground else args.supply - float(row["Voltage"]))
        drop = float(worst["Voltage"]) if ground else args.supply - float(worst["Voltage"])
        share = 100.0 * drop / args.supply
        say(f"{net}: static drop {drop * 1e3:.1f} mV, {share:.2f}% of {args.supply:g} V (share {args.share:g}%)"
            f" at {worst['Instance']} ({float(worst['X location']):g}, {float(worst['Y location']):g})")
        missed += share > args.share
    if not args.signoff_report and not args.voltage:
        raise CheckError("neither a sign-off report nor a voltage file is named")
    return 1 if missed else 0


def check_current_density(args, say):
    library = read_lef(args.lef)
    if not args.current:
        raise CheckError("no current file is named")
    cut_between = {}
    for below, cut, above in zip(library.layers, library.layers[1:], library.layers[2:]):
        if library.layer_types.get(cut) == "CUT":
            cut_between[(below, above)] = cut

    tile = 10.0

    def tiles(box):
        for column in range(int(box[0] // tile), int(box[2] // tile) + 1):
            for row in range(int(box[1] // tile), int(box[3] // tile) + 1):
                yield column, row

    def density(layer):
        if layer not in library.densities:
            raise CheckError(f"the technology LEF gives {layer} no DCCURRENTDENSITY")
        return library.densities[layer]

    missed = 0
    for path in args.current:
        net = os.path.basename(path).split(".")[0]
        layout = read_def(args.def_file, nets=[net])

        # Grid shapes and vias of the net, binned by layer and 10 um tile
        shape_bins = {}
        for layer, boxes in layout.shapes[net].items():
            for box in boxes:
                for place in tiles(box):
                    shape_bins.setdefault((layer, *place), []).append(box)
        via_bins = {}
        vias = []
        for pair, placed in layout.via_sites[net].items():
            for x, y, (half_x, half_y), cuts in placed:
                number = len(vias)
                vias.append({"pair": pair, "at": (x, y), "cuts": cuts, "milliamps": 0.0})
                for place in tiles((x - half_x - 1, y - half_y - 1, x + half_x + 1, y + half_y + 1)):
                    via_bins.setdefault((pair, *place), []).append((number, half_x + 1, half_y + 1))

        def width_at(layer, start, end):
            widths = []
            middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
            for box in shape_bins.get((layer, int(middle[0] // tile), int(middle[1] // tile)), []):
                if all(box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3
                       for x, y in (start, end)):
                    along_x = abs(end[0] - start[0]) >= abs(end[1] - start[1])
                    widths.append(box[3] - box[1] if along_x else box[2] - box[0])
            return max(widths) if widths else None

        def via_at(pair, point):
            best = None
            for number, reach_x, reach_y in via_bins.get((pair, int(point[0] // tile), int(point[1] // tile)), []):
                x, y = vias[number]["at"]
                gap = abs(point[0] - x) + abs(point[1] - y)
                if abs(point[0] - x) <= reach_x and abs(point[1] - y) <= reach_y and (best is None or gap < best[0]):
                    best = (gap, number)
            return None if best is None else best[1]

        # Wires are judged segment by segment. A via array is split into
        # parallel segments, so their currents are summed over the array.
        worst = {}
        counted = outside = over = 0
        outside_worst = 0.0

        def note(layer, milliamps, limit, where, point):
            nonlocal over
            ratio = milliamps / limit if limit else float("inf")
            over += ratio > 1.0
            if ratio >= worst.get(layer, (-1.0,))[0]:
                worst[layer] = (ratio, milliamps, limit, where, point)

        with open(need(path, "current file")) as handle:
            for row in csv.reader(handle):
                if not row or row[0].startswith("Node"):
                    continue
                counted += 1
                first, second = row[0], row[3]
                start, end = (float(row[1]), float(row[2])), (float(row[4]), float(row[5]))
                milliamps = abs(float(row[6])) * 1e3
                if first == second:
                    width = width_at(first, start, end)
                    if width is None:
                        outside += 1
                        outside_worst = max(outside_worst, milliamps)
                        continue
                    note(first, milliamps, density(first) * width, f"{width:g} um wide", start)
                    continue
                if first not in library.layers or second not in library.layers:
                    raise CheckError(f"{path} names a layer that the LEF lacks ({first}, {second})")
                lower, upper = sorted((first, second), key=library.layers.index)
                number = via_at((lower, upper), end if second == upper else start)
                if number is None:
                    number = via_at((lower, upper), start if second == upper else end)
                if number is None:
                    outside += 1
                    outside_worst = max(outside_worst, milliamps)
                    continue
                vias[number]["milliamps"] += milliamps
        if not counted:
            raise CheckError(f"{path} holds no segments")

        for via in vias:
            if via["milliamps"] > 0:
                cut = cut_between.get(via["pair"])
                if cut is None:
                    raise CheckError(f"no cut layer between {via['pair'][0]} and {via['pair'][1]}")
                note(cut, via["milliamps"], density(cut) * via["cuts"], f"{via['cuts']} cuts", via["at"])

        say(f"{net}: {counted} segments and {len(vias)} vias, {over} over their limit")
        say(f"  {outside} segments lie in cell or macro pins, off the grid, and are not judged"
            f" (largest {outside_worst:.4f} mA)")
        for layer in sorted(worst, key=library.layers.index):
            ratio, milliamps, limit, where, point = worst[layer]
            say(f"  {layer:10s} {milliamps:8.4f} mA of {limit:8.4f} mA ({100 * ratio:5.1f}%), {where},"
                f" at ({point[0]:g}, {point[1]:g})")
        missed += over > 0
    return 1 if missed else 0


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check layout targets that sign-off does not measure.")
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--report", help="copy of the output")
    commands = parser.add_subparsers(dest="check", required=True)

    command = commands.add_parser("utilization", parents=[common], help="standard-cell area over the core less macros")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--core-area", help="x0 y0 x1 y1 in um; the die by default")
    command.add_argument("--target", type=float, default=UTILIZATION_PCT)
    command.add_argument("--band", type=float, default=UTILIZATION_BAND_PCT)

    command = commands.add_parser("channels", parents=[common], help="channels between partitions of the top")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--partition", default="botda_fiber")
    command.add_argument("--pair", action="append", default=None)
    command.add_argument("--max-channel", type=float, default=CHANNEL_MAX_UM)

    command = commands.add_parser("hold", parents=[common], help="area of the hold buffers")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--hold-names", default=r"hold\d+", help="regular expression of their instance names")
    command.add_argument("--max-share", type=float, default=HOLD_SHARE_PCT)

    command = commands.add_parser("ir", parents=[common], help="static drop against the level's share")
    command.add_argument("--signoff-report", help="report.json of a sign-off run with the ir check")
    command.add_argument("--voltage", action="append", default=[], help="NET.voltage.csv")
    command.add_argument("--ground", action="append", default=["VSS"])
    command.add_argument("--supply", type=float, default=SUPPLY_VOLTS)
    command.add_argument("--share", type=float, default=IR_SHARE_PCT)

    command = commands.add_parser("current", parents=[common], help="DC current density of every grid segment")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", action="append", required=True, help="technology LEF first")
    command.add_argument("--current", action="append", default=[], help="NET.current.csv")

    args = parser.parse_args()
    if args.check == "channels" and not args.pair:
        args.pair = ["u_fiber0:u_fiber1", "u_fiber2:u_fiber3"]

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    checks = {
        "utilization": check_utilization,
        "channels":    check_channels,
        "hold":        check_hold_buffers,
        "ir":          check_ir,
        "current":     check_current_density,
    }
    try:
        status = checks[args.check](args, say)
        verdict = f"TARGETS {args.check.upper()} " + ("PASS" if status == 0 else "FAIL")
    except CheckError as error:
        say(f"could not run: {error}")
        status, verdict = 2, f"TARGETS {args.check.upper()} FAIL (could not run)"
    say(verdict)
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
