#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_density.py : metal density of a GDS against the kit's rules
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import math
import os
import re
import sys
import time
from pathlib import Path

import klayout.db as db

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc"
TILE_UM = 200.0


class DensityError(Exception):
    pass


# =============================================================================
# Kit deck
# =============================================================================

class Deck:
    """Layers, boundaries and rule values as the kit's density deck reads them."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise DensityError(f"missing density deck {self.path}")
        self.text = self.path.read_text(errors="replace")
        self.assignments = {}
        for name, value in re.findall(r"^[ \t]*([A-Za-z_]\w*)[ \t]*=(?!=)[ \t]*(.+?)[ \t]*$", self.text, re.M):
            self.assignments.setdefault(name, []).append(value)
        self.rules, self.rule_files = self.read_rule_files()
        self.used = {}

    def value_of(self, name):
        values = set(self.assignments.get(name, []))
        if len(values) != 1:
            raise DensityError(f"{self.path.name}: cannot find a single assignment of {name}")
        return values.pop()

    def read_rule_files(self):
        # The deck takes its default values first and lets the pycell JSON override them
        rules, files = {}, {}
        for variable in ("$drc_json_default", "$drc_json"):
            match = re.search(rf"^\s*{re.escape(variable)}\s*=.*File\.join\(script_dir,\s*'([^']+)'\)",
                              self.text, re.M)
            if not match:
                raise DensityError(f"{self.path.name}: cannot find the rule file of {variable}")
            path = (self.path.parent / match.group(1)).resolve()
            if not path.is_file():
                raise DensityError(f"missing rule file {path}")
            try:
                values = json.loads(path.read_text())["drc_rules"]
            except (ValueError, KeyError) as error:
                raise DensityError(f"cannot read drc_rules from {path}: {error}")
            for key, value in values.items():
                rules[key] = value
                files[key] = path
        return rules, files

    def number(self, name):
        """Numeric value of a deck variable, following it back to the rule JSON."""
        value = self.value_of(name)
        match = re.fullmatch(r"drc_rules\['(\w+)'\]\.to_f", value)
        if match:
            key = match.group(1)
            try:
                number = float(self.rules[key])
            except (KeyError, TypeError, ValueError):
                raise DensityError(f"rule {key} (deck variable {name}) has no numeric value in the rule files")
            self.used[key] = number
            return number
        match = re.fullmatch(r"(?:tile_size|tile_step)\((\w+)\)|(\w+)\.um", value)
        if match:
            return self.number(match.group(1) or match.group(2))
        match = re.fullmatch(r"([0-9.]+)\s*\*\s*(\w+)", value)
        if match:
            return float(match.group(1)) * self.number(match.group(2))
        raise DensityError(f"{self.path.name}: cannot read a number from {name} = {value}")

    def source(self, name):
        match = re.fullmatch(r"get_polygons\((\d+),\s*(\d+)\)", self.value_of(name))
        if not match:
            raise DensityError(f"{self.path.name}: {name} is not a layer of the deck")
        return int(match.group(1)), int(match.group(2))

    def derivation(self, name):
        """Terms of a derived layer, as (sign, deck layer) in the deck's order."""
        value = self.value_of(name)
        match = re.fullmatch(r"(\w+)((?:\.(?:join|not)\(\w+\))*)", value)
        if not match:
            raise DensityError(f"{self.path.name}: cannot read the derivation {name} = {value}")
        terms = [("+", match.group(1))]
        for operation, operand in re.findall(r"\.(join|not)\((\w+)\)", match.group(2)):
            terms.append(("+" if operation == "join" else "-", operand))
        return terms

    def global_rules(self):
        """Deck layer and global limits of each layer, from the deck's density table."""
        table = {}
        for name, area, _, low, high in re.findall(
                r"log_layer_density\(logger,\s*'(\w+)',\s*(\w+),\s*(\w+),\s*(\w+)(?:,\s*(\w+))?\)", self.text):
            table[name] = (area, low, high)
        found = {}
        for layer in LAYERS:
            if layer not in table:
                raise DensityError(f"{self.path.name}: no density table entry for {layer}")
            area, low, high = table[layer]
            match = re.fullmatch(r"(\w+)\.area", self.value_of(area))
            if not match:
                raise DensityError(f"{self.path.name}: cannot find the layer behind {area}")
            if "nil" in (low, high or "nil"):
                raise DensityError(f"{self.path.name}: {layer} lacks a global minimum or maximum")
            found[layer] = {"deck": match.group(1), "min": self.number(low), "max": self.number(high)}
        return found

    def window_rules(self, wanted):
        """Windowed limits by deck layer, and the window size and step in um."""
        limits, shapes = {}, set()
        calls = re.findall(r"(\w+)\.with_density_backup\(\s*([\w.]+)\.\.([\w.]+),\s*(\w+),\s*(\w+)", self.text)
        for receiver, low, high, size, step in calls:
            layers = [layer for layer in self.layers_of(receiver) if layer in wanted]
            if not layers:
                continue
            if low == "0.0":
                kind, limit = "min", self.number(high)
            elif high == "1.0":
                kind, limit = "max", self.number(low)
            else:
                raise DensityError(f"{self.path.name}: cannot read the window range {low}..{high}")
            for layer in layers:
                limits.setdefault(layer, {})[kind] = limit
            shapes.add((self.number(size), self.number(step)))
        if len(shapes) > 1:
            raise DensityError(f"{self.path.name}: windowed rules use more than one window size")
        size, step = shapes.pop() if shapes else (None, None)
        return limits, size, step

    def layers_of(self, receiver):
        if receiver in self.assignments:
            return [receiver]
        loop = re.search(rf"(\w+)\.each_with_index do \|\s*{re.escape(receiver)}\s*,", self.text)
        if not loop:
            raise DensityError(f"{self.path.name}: cannot find the layers of {receiver}")
        match = re.fullmatch(r"\[([\w,\s]*)\]", self.value_of(loop.group(1)))
        if not match:
            raise DensityError(f"{self.path.name}: cannot read the layer list {loop.group(1)}")
        return [word.strip() for word in match.group(1).split(",") if word.strip()]

    def boundaries(self):
        """Boundary candidates in the deck's order of precedence."""
        names = re.findall(r"^\s*chip_for_density\s*=\s*(\w+)", self.text, re.M)
        if not names:
            raise DensityError(f"{self.path.name}: cannot find the chip area of the density rules")
        found = []
        for name in names:
            if self.value_of(name).startswith("extent"):
                found.append((name, None))
            else:
                found.append((name, self.source(name)))
        return found


# =============================================================================
# Die and windows
# =============================================================================

def die_of(layout, top, deck):
    for name, source in deck.boundaries():
        if source is None:
            box = top.bbox()
            return db.Region(box), box, f"layout extent, no {' or '.join(boundary_names(deck))}"
        index = layout.find_layer(*source)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index)).merged()
        if not region.is_empty():
            return region, region.bbox(), f"{name} {source[0]}/{source[1]}"
    raise DensityError("the layout has no boundary and no extent")


def boundary_names(deck):
    return [f"{name} {source[0]}/{source[1]}" for name, source in deck.boundaries() if source]


def spans(low, high, size, step):
    """Window spans on one axis, with the deck's extra window at the far edge."""
    if size is None or high - low <= size:
        return [(low, high)]
    count = 1 + (high - low - size) // step
    starts = [low + index * step for index in range(count)]
    if starts[-1] + size < high:
        starts.append(high - size)
    return [(start, start + size) for start in starts]


def edges(low, high, windows, tile):
    cuts = {low, high}
    cuts.update(range(low, high, tile))
    for start, end in windows:
        cuts.update((start, end))
    return sorted(cut for cut in cuts if low <= cut <= high)


# =============================================================================
# Measurement
# =============================================================================

class CellAreas(db.TileOutputReceiver):
    """Adds the merged area of one layer into the cells of each tile."""

    def __init__(self, cells_by_tile, columns, rows):
        self.cells_by_tile = cells_by_tile
        self.areas = [[0] * rows for _ in range(columns)]

    def put(self, ix, iy, tile, obj, dbu, clip):
        for column, row, box in self.cells_by_tile.get((ix, iy), []):
            self.areas[column][row] += obj.area(box)


def measure(layout, top, layers, die_box, x_edges, y_edges, tile, threads):
    cells_by_tile = {}
    for column, (left, right) in enumerate(zip(x_edges, x_edges[1:])):
        for row, (bottom, top_edge) in enumerate(zip(y_edges, y_edges[1:])):
            key = ((left - die_box.left) // tile, (bottom - die_box.bottom) // tile)
            cells_by_tile.setdefault(key, []).append((column, row, db.Box(left, bottom, right, top_edge)))

    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(tile * layout.dbu, tile * layout.dbu)
    processor.tile_origin(die_box.left * layout.dbu, die_box.bottom * layout.dbu)
    processor.tiles(math.ceil(die_box.width() / tile), math.ceil(die_box.height() / tile))

    inputs, receivers, script = set(), {}, []
    for layer, rule in layers.items():
        expression = None
        for sign, name in rule["terms"]:
            index = layout.find_layer(*rule["sources"][name])
            if index is None:
                continue
            if name not in inputs:
                processor.input(name, layout, top.cell_index(), index)
                inputs.add(name)
            if sign == "+":
                expression = name if expression is None else f"({expression} + {name})"
            elif expression is not None:
                expression = f"({expression} - {name})"
        receivers[layer] = CellAreas(cells_by_tile, len(x_edges) - 1, len(y_edges) - 1)
        if expression is None:
            continue

        # Merge once per tile in the worker, so the receiver can add clipped areas without merging again
        output = f"out_{layer}"
        processor.output(output, receivers[layer])
        script.append(f"var merged_{layer} = ({expression}).merged; merged_{layer}.merged_semantics = false; "
                      f"_output({output}, merged_{layer}, false)")

    if script:
        processor.queue("; ".join(script))
        processor.execute("metal density")
    return {layer: receiver.areas for layer, receiver in receivers.items()}


def window_densities(metal, chip, x_spans, y_spans, x_edges, y_edges):
    found = []
    for left, right in x_spans:
        columns = range(x_edges.index(left), x_edges.index(right))
        for bottom, top in y_spans:
            rows = range(y_edges.index(bottom), y_edges.index(top))
            area = sum(chip[column][row] for column in columns for row in rows)
            if area > 0:
                covered = sum(metal[column][row] for column in columns for row in rows)
                found.append((covered / area, db.Box(left, bottom, right, top)))
    return found


# =============================================================================
# Report
# =============================================================================

def verdict(row):
    over = row["density"] > row["max"] or (row["window_max"] is not None and row["highest"] > row["window_max"])
    under = row["density"] < row["min"] or (row["window_min"] is not None and row["lowest"] < row["window_min"])
    return "FAIL" if over else "fill" if under else "pass"


def percent(value):
    return "-" if value is None else f"{100 * value:.2f}"


def place(box, dbu):
    return "-" if box is None else str(box.to_dtype(dbu))


def write_report(path, heading, rows, notes, dbu):
    columns = ["layer", "density %", "kit min %", "kit max %", "lowest window %", "highest window %", "verdict",
               "lowest window at", "highest window at"]
    cells = [[row["layer"], percent(row["density"]), percent(row["min"]), percent(row["max"]),
              percent(row["lowest"]), percent(row["highest"]), row["verdict"],
              place(row["lowest_at"], dbu), place(row["highest_at"], dbu)] for row in rows]
    widths = [max(len(line[index]) for line in [columns] + cells) for index in range(len(columns))]
    numeric = range(1, 6)

    def line(values):
        return "  ".join(value.rjust(width) if index in numeric else value.ljust(width)
                         for index, (value, width) in enumerate(zip(values, widths))).rstrip()

    text = heading + ["", line(columns), line(["-" * width for width in widths])]
    text += [line(values) for values in cells] + [""] + notes
    Path(path).write_text("\n".join(text) + "\n")
    print("\n".join(text))

    with open(Path(path).with_suffix(".csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "density_pct", "kit_min_pct", "kit_max_pct", "window_min_pct", "window_max_pct",
                         "lowest_window_pct", "highest_window_pct", "verdict", "lowest_window_um",
                         "highest_window_um", "counted"])
        for row in rows:
            writer.writerow([row["layer"], percent(row["density"]), percent(row["min"]), percent(row["max"]),
                             percent(row["window_min"]), percent(row["window_max"]), percent(row["lowest"]),
                             percent(row["highest"]), row["verdict"], place(row["lowest_at"], dbu),
                             place(row["highest_at"], dbu), row["counted"]])


# =============================================================================
# Main
# =============================================================================

def run(args, start):
    deck_path = args.deck
    if not deck_path:
        if not os.environ.get("PDK_ROOT"):
            raise DensityError("PDK_ROOT is not set and no --deck was given")
        deck_path = Path(os.environ["PDK_ROOT"]) / DECK
    deck = Deck(deck_path)
    if Path(args.report).suffix == ".csv":
        raise DensityError("--report must not end in .csv, the table is also written beside it as CSV")

    # Rules
    layers = deck.global_rules()
    window_limits, size_um, step_um = deck.window_rules({rule["deck"] for rule in layers.values()})
    for layer, rule in layers.items():
        rule["terms"] = deck.derivation(rule["deck"])
        rule["sources"] = {name: deck.source(name) for _, name in rule["terms"]}
        rule["window"] = window_limits.get(rule["deck"], {})

    # Layout
    if not Path(args.gds).is_file():
        raise DensityError(f"missing GDS {args.gds}")
    layout = db.Layout()
    layout.read(str(args.gds))
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            raise DensityError(f"{args.gds} has no cell {args.top}")
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        raise DensityError(f"{args.gds} has several top cells, name one with --top")
    chip_region, die_box, die_source = die_of(layout, top, deck)
    if die_box.empty() or die_box.area() == 0:
        raise DensityError(f"{top.name} has an empty die")

    # Windows and cells
    size = step = None
    if size_um:
        size, step = round(size_um / layout.dbu), round(step_um / layout.dbu)
    tile = round(TILE_UM / layout.dbu)
    if step:
        tile = step // math.ceil(step / tile)
    x_spans = spans(die_box.left, die_box.right, size, step)
    y_spans = spans(die_box.bottom, die_box.top, size, step)
    x_edges = edges(die_box.left, die_box.right, x_spans, tile)
    y_edges = edges(die_box.bottom, die_box.top, y_spans, tile)
    chip = [[chip_region.area(db.Box(left, bottom, right, top_edge)) for bottom, top_edge in zip(y_edges, y_edges[1:])]
            for left, right in zip(x_edges, x_edges[1:])]
    chip_area = sum(map(sum, chip))

    # Densities
    areas = measure(layout, top, layers, die_box, x_edges, y_edges, tile, args.threads)
    rows = []
    for layer, rule in layers.items():
        metal = areas[layer]
        row = {"layer": layer, "density": sum(map(sum, metal)) / chip_area, "min": rule["min"], "max": rule["max"],
               "window_min": rule["window"].get("min"), "window_max": rule["window"].get("max"),
               "lowest": None, "highest": None, "lowest_at": None, "highest_at": None,
               "counted": " ".join(f"{sign}{rule['sources'][name][0]}/{rule['sources'][name][1]}"
                                   for sign, name in rule["terms"]).lstrip("+")}
        if rule["window"]:
            windows = window_densities(metal, chip, x_spans, y_spans, x_edges, y_edges)
            row["lowest"], row["lowest_at"] = min(windows, key=lambda window: window[0])
            row["highest"], row["highest_at"] = max(windows, key=lambda window: window[0])
        row["verdict"] = verdict(row)
        rows.append(row)

    # Report
    windowed = [layer for layer, rule in layers.items() if rule["window"]]
    window_text = "none"
    if windowed:
        limits = next(rule["window"] for rule in layers.values() if rule["window"])
        window_text = (f"{size_um:g} x {size_um:g} um, step {step_um:g} um, {len(x_spans) * len(y_spans)} windows, "
                       f"min {percent(limits.get('min'))} %, max {percent(limits.get('max'))} %, on "
                       + ", ".join(windowed))
    heading = [
        f"Metal density of {top.name}",
        f"  layout    {args.gds}",
        f"  die       {die_box.to_dtype(layout.dbu)} um, {chip_area * layout.dbu ** 2 / 1e6:.4f} mm2, {die_source}",
        "  counted   drawing plus filler, less slits, as the kit's deck derives them (CSV column counted)",
        f"  windows   {window_text}",
        f"  deck      {deck.path}",
    ]
    files = sorted({str(deck.rule_files[key]) for key in deck.used})
    single = len(files) == 1
    notes = [f"Rule values from {files[0]}" if single else "Rule values"]
    key_width = max(len(key) for key in deck.used)
    for key, value in sorted(deck.used.items()):
        shown = f"{value:g} um" if key.endswith("_w") else f"{100 * value:.2f} %"
        origin = "" if single else f"  {deck.rule_files[key]}"
        notes.append(f"  {key.ljust(key_width)}  {shown.rjust(10)}{origin}")
    failed = [row["layer"] for row in rows if row["verdict"] == "FAIL"]
    notes += ["", f"Run time {time.time() - start:.1f} s on {args.threads} threads",
              f"METAL DENSITY {'FAIL (' + ', '.join(failed) + ')' if failed else 'PASS'}"]
    write_report(args.report, heading, rows, notes, layout.dbu)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Metal density of a GDS against the kit's density rules")
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--report", required=True, help="text table; the CSV is written beside it")
    parser.add_argument("--deck", help=f"density deck, by default $PDK_ROOT/{DECK}")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    start = time.time()
    try:
        return run(args, start)
    except (DensityError, OSError, RuntimeError) as error:
        print(f"metal_density: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
