#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan targets of the placed partition
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import tomllib

DEF_SECTIONS = {
    "BLOCKAGES", "COMPONENTS", "FILLS", "GROUPS", "NETS", "NONDEFAULTRULES",
    "PINPROPERTIES", "PINS", "PROPERTYDEFINITIONS", "REGIONS", "SCANCHAINS",
    "SLOTS", "SPECIALNETS", "STYLES", "VIAS",
}

# DEF orientation to the usual rotation names
ORIENTATION = {
    "N": "R0", "S": "R180", "W": "R90", "E": "R270",
    "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90",
}


class CheckError(Exception):
    pass


# =============================================================================
# Flow settings
# =============================================================================

def read_make_variables(path, variables):
    """Plain assignments of a make file, outside conditionals; earlier files win over ?=."""
    if not os.path.isfile(path):
        raise CheckError(f"missing flow settings {path}")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    depth = 0
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if re.match(r"^(ifeq|ifneq|ifdef|ifndef)\b", line):
            depth += 1
            continue
        if line == "endif":
            depth = max(depth - 1, 0)
            continue
        if depth or not line:
            continue
        match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?\?=|\?=|:=|::=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator in ("?=", "??="):
            variables.setdefault(name, value)
        elif operator == "+=":
            variables[name] = (variables.get(name, "") + " " + value).strip()
        else:
            variables[name] = value


def expand(value, variables, depth=0):
    if depth > 20:
        raise CheckError(f"make variable loop in '{value}'")

    def replace(match):
        name = match.group(1) or match.group(2)
        if " " in name:
            raise CheckError(f"can't expand make function $({name})")
        if name in variables:
            return expand(variables[name], variables, depth + 1)
        if name in os.environ:
            return os.environ[name]
        raise CheckError(f"make variable {name} is not set")

    return re.sub(r"\$\(([^()]+)\)|\$\{([^{}]+)\}", replace, value)


def flow_settings(config_path):
    variables = {}
    read_make_variables(config_path, variables)
    variables.setdefault("FLOW_HOME", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = expand(variables.get("PLATFORM", ""), variables).strip()
    if not platform:
        raise CheckError(f"{config_path} sets no PLATFORM")
    variables.setdefault("PLATFORM", platform)
    variables.setdefault("PLATFORM_DIR", os.path.join(expand("$(FLOW_HOME)", variables), "platforms", platform))
    read_make_variables(os.path.join(expand("$(PLATFORM_DIR)", variables), "config.mk"), variables)
    return variables


def setting(variables, name):
    if name not in variables:
        raise CheckError(f"the flow sets no {name}")
    return expand(variables[name], variables).split()


# =============================================================================
# LEF
# =============================================================================

class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}
        self.routing_layers = []


def read_lef(path, library):
    if not os.path.isfile(path):
        raise CheckError(f"missing LEF {path}")
    with open(path, errors="replace") as handle:
        lines = [line.split("#", 1)[0].strip() for line in handle]
    index = 0

    def skip_to_end(name):
        nonlocal index
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if words[:2] == ["END", name]:
                return
        raise CheckError(f"{path}: no END {name}")

    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words or words[-1] == ";" or lines[index - 1].endswith(";"):
            continue
        if words == ["END", "LIBRARY"]:
            break
        keyword = words[0]
        name = words[1] if len(words) > 1 else keyword
        if keyword == "LAYER":
            start = index
            skip_to_end(name)
            if any(re.match(r"^TYPE\s+ROUTING\b", line) for line in lines[start:index]):
                library.routing_layers.append(name)
        elif keyword == "SITE":
            start = index
            skip_to_end(name)
            for line in lines[start:index]:
                match = re.match(r"^SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if match:
                    library.sites[name] = (float(match.group(1)), float(match.group(2)))
        elif keyword == "MACRO":
            master = {"class": "", "size": None, "pins": {}}
            while index < len(lines):
                words = lines[index].split()
                index += 1
                if words[:2] == ["END", name]:
                    break
                if not words:
                    continue
                if words[0] == "CLASS":
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = {"direction": "", "use": "SIGNAL"}
                    while index < len(lines):
                        inner = lines[index].split()
                        index += 1
                        if inner[:2] == ["END", words[1]]:
                            break
                        if inner[:1] == ["DIRECTION"]:
                            pin["direction"] = inner[1]
                        elif inner[:1] == ["USE"]:
                            pin["use"] = inner[1]
                    master["pins"][words[1]] = pin
                elif words[0] == "OBS":
                    while index < len(lines) and lines[index].split() != ["END"]:
                        index += 1
                    index += 1
            else:
                raise CheckError(f"{path}: no END {name}")
            if master["size"] is None:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            library.masters[name] = master
        elif len(words) >= 1:
            skip_to_end(name)


# =============================================================================
# DEF
# =============================================================================

class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.scan_chains = {}


def def_statements(path):
    """Yields (section, tokens) for every statement of a DEF."""
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    with open(path, errors="replace") as handle:
        text = "".join(line for line in handle if not line.lstrip().startswith("#"))
    tokens = text.replace(";", " ; ").split()
    section = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "END" and index + 1 < len(tokens):
            if tokens[index + 1] == section:
                section = None
                index += 2
                continue
            if section is None and tokens[index + 1] == "DESIGN":
                return
        end = index
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise CheckError(f"{path}: statement without ';' near '{' '.join(tokens[index:index + 6])}'")
        statement = tokens[index:end]
        index = end + 1
        if section is None and statement and statement[0] in DEF_SECTIONS:
            section = statement[0]
            continue
        yield section, statement
    raise CheckError(f"{path}: no END DESIGN")


def plus_groups(tokens):
    """Splits '- name ... + KEY ... + KEY ...' into its head and its + groups."""
    groups = [[]]
    for token in tokens:
        if token == "+":
            groups.append([])
        else:
            groups[-1].append(token)
    return groups[0], groups[1:]


def clean_name(name):
    return name.replace("\\", "")


def read_def(path):
    layout = Layout()
    for section, words in def_statements(path):
        try:
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?[0-9.]+$", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    layout.rows.append({
                        "site": words[2], "x": float(words[3]), "y": float(words[4]),
                        "count_x": int(words[7]), "count_y": int(words[9]),
                        "step_x": float(words[11]) if len(words) > 11 else 0.0,
                        "step_y": float(words[12]) if len(words) > 12 else 0.0,
                    })
            elif section == "COMPONENTS" and words[0] == "-":
                head, groups = plus_groups(words)
                component = {"master": head[2], "status": "UNPLACED", "location": None,
                             "orientation": "N", "halo": None}
                for group in groups:
                    if group[0] in ("PLACED", "FIXED", "COVER"):
                        component["status"] = group[0]
                        component["location"] = (float(group[2]), float(group[3]))
                        component["orientation"] = group[5]
                    elif group[0] == "HALO":
                        values = [float(word) for word in group[1:] if word != "SOFT"]
                        component["halo"] = tuple(values[:4])
                layout.components[clean_name(head[1])] = component
            elif section == "PINS" and words[0] == "-":
                head, groups = plus_groups(words)
                pin = {"net": None, "direction": "", "use": "SIGNAL", "special": False,
                       "layer": None, "location": None}
                for group in groups:
                    if group[0] == "NET":
                        pin["net"] = clean_name(group[1])
                    elif group[0] == "SPECIAL":
                        pin["special"] = True
                    elif group[0] == "DIRECTION":
                        pin["direction"] = group[1]
                    elif group[0] == "USE":
                        pin["use"] = group[1]
                    elif group[0] == "LAYER" and pin["layer"] is None:
                        pin["layer"] = group[1]
                    elif group[0] in ("PLACED", "FIXED", "COVER") and pin["location"] is None:
                        pin["location"] = (float(group[2]), float(group[3]))
                layout.pins[clean_name(head[1])] = pin
            elif section == "NETS" and words[0] == "-":
                connections = []
                index = 2
                while index < len(words) and words[index] == "(":
                    close = words.index(")", index)
                    connections.append((clean_name(words[index + 1]), clean_name(words[index + 2])))
                    index = close + 1
                layout.nets[clean_name(words[1])] = connections
            elif section == "SCANCHAINS" and words[0] == "-":
                layout.scan_chains[clean_name(words[1])] = scan_chain(words)
        except (IndexError, ValueError) as error:
            raise CheckError(f"{path}: can't read '{' '.join(words[:8])}' in {section or 'header'}: {error}")
    if layout.units is None or layout.die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if not layout.components:
        raise CheckError(f"{path}: no COMPONENTS")
    return layout


def scan_chain(words):
    """Start pin, stop pin and the scan elements of one SCANCHAINS entry."""
    _, groups = plus_groups(words)
    chain = {"start": None, "stop": None, "elements": []}
    for group in groups:
        if group[0] == "START":
            chain["start"] = clean_name(group[2]) if group[1] == "PIN" else clean_name(group[1])
        elif group[0] == "STOP":
            chain["stop"] = clean_name(group[2]) if group[1] == "PIN" else clean_name(group[1])
        elif group[0] in ("FLOATING", "ORDERED"):
            depth = 0
            for token in group[1:]:
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif depth == 0:
                    chain["elements"].append(clean_name(token))
    return chain


# =============================================================================
# Geometry
# =============================================================================

def outline(component, master, units):
    width, height = master["size"]
    if ORIENTATION[component["orientation"]] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = (value / units for value in component["location"])
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return max(box[2] - box[0], 0.0) * max(box[3] - box[1], 0.0)


def intersection(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]),
            min(first[2], second[2]), min(first[3], second[3]))


def core_outline(layout, library, variables, macros):
    """The flow's CORE_AREA, else the rows and SRAMs together."""
    if "CORE_AREA" in variables:
        values = [float(value) for value in setting(variables, "CORE_AREA")]
        if len(values) != 4:
            raise CheckError("CORE_AREA needs four values")
        return tuple(values)
    if not layout.rows:
        raise CheckError("the DEF has no ROW, so the core is unknown")
    boxes = list(macros.values())
    for row in layout.rows:
        if row["site"] not in library.sites:
            raise CheckError(f"site {row['site']} is in no LEF")
        site_width, site_height = library.sites[row["site"]]
        x, y = row["x"] / layout.units, row["y"] / layout.units
        width = max(row["count_x"] - 1, 0) * row["step_x"] / layout.units + site_width
        height = max(row["count_y"] - 1, 0) * row["step_y"] / layout.units + site_height
        boxes.append((x, y, x + width, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.lines = []
        self.misses = 0

    def result(self, name, passed, text, details=()):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<12} {text}")
        self.lines.extend(f"      {detail}" for detail in details)
        if not passed:
            self.misses += 1


def check_utilization(report, layout, library, targets, core, macros, standard_cells):
    excluded = targets["utilization"].get("exclude", [])
    cell_area = 0.0
    for name in standard_cells:
        master_name = layout.components[name]["master"]
        if any(fnmatch.fnmatchcase(master_name, pattern) for pattern in excluded):
            continue
        width, height = library.masters[master_name]["size"]
        cell_area += width * height
    macro_area = sum(area(intersection(box, core)) for box in macros.values())
    free_area = area(core) - macro_area
    if free_area <= 0:
        report.result("utilization", False, "the macros cover the whole core")
        return
    utilization = 100.0 * cell_area / free_area
    settings = targets["utilization"]
    if settings["frozen"]:
        low = settings["target_pct"] - settings["band_pct"]
        high = settings["target_pct"] + settings["band_pct"]
        passed = low <= utilization <= high
        limit = f"band {low:.1f} to {high:.1f}% at RTL freeze"
    else:
        passed = utilization <= settings["ceiling_pct"]
        limit = f"at most {settings['ceiling_pct']:.1f}% before RTL freeze"
    report.result("utilization", passed, f"{utilization:.1f}% ({limit})", [
        f"standard cells {cell_area:,.0f} um2, core {area(core):,.0f} um2, macros {macro_area:,.0f} um2",
    ])


def macro_halo(component, variables, units):
    if component["halo"] is not None:
        left, bottom, right, top = (value / units for value in component["halo"])
        return left, bottom, right, top
    halo = [float(value) for value in setting(variables, "MACRO_PLACE_HALO")]
    if len(halo) != 2:
        raise CheckError("MACRO_PLACE_HALO needs an x and a y value")
    return halo[0], halo[1], halo[0], halo[1]


def check_keepouts(report, layout, library, variables, macros, standard_cells):
    details = []
    for macro, box in sorted(macros.items()):
        left, bottom, right, top = macro_halo(layout.components[macro], variables, layout.units)
        keepout = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        intruders = [name for name in standard_cells
                     if overlap(outline(layout.components[name], library.masters[layout.components[name]["master"]],
                                        layout.units), keepout)]
        if intruders:
            details.append(f"{macro}: {len(intruders)} cells in the halo, e.g. {', '.join(sorted(intruders)[:3])}")
    report.result("keep-outs", not details,
                  f"{len(macros)} macro halos clear of standard cells" if not details else "cells inside SRAM halos",
                  details)


def pin_side(location, die, tolerance):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else "inside"


def check_pin_sides(report, layout, targets):
    settings = targets["pins"]
    tolerance = settings["edge_tolerance_um"]
    die = tuple(value / layout.units for value in layout.die)
    details = []
    checked = 0
    heights = {}
    for name, pin in sorted(layout.pins.items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            details.append(f"{name} is not placed")
            continue
        location = tuple(value / layout.units for value in pin["location"])
        side = pin_side(location, die, tolerance)
        for wanted, patterns in settings["sides"].items():
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                checked += 1
                if side != wanted:
                    details.append(f"{name} is on the {side} edge, not the {wanted}")
        for first, second in settings["matched_heights"]:
            for prefix in (first, second):
                if name.startswith(prefix):
                    heights.setdefault(name[len(prefix):], {})[prefix] = location[1]
    for first, second in settings["matched_heights"]:
        for suffix, places in sorted(heights.items()):
            if set(places) == {first, second}:
                if abs(places[first] - places[second]) > settings["height_tolerance_um"]:
                    details.append(f"{first}{suffix} at y = {places[first]:.3f} um, "
                                   f"{second}{suffix} at y = {places[second]:.3f} um")
            elif first in places or second in places:
                missing = second if first in places else first
                details.append(f"{missing}{suffix} is missing opposite {(set(places) - {missing}).pop()}{suffix}")
    if not checked:
        details.append("no pin matches the side patterns")
    report.result("pin sides", not details, f"{checked} pins on their edges" if not details
                  else f"{len(details)} misplaced", details[:20])


def check_macros(report, layout, targets, core, macros):
    settings = targets["macros"]
    die = tuple(value / layout.units for value in layout.die)
    tolerance = settings["flush_tolerance_um"]
    sides = settings.get("flush_sides", ["west", "east"])
    details = []
    unknown = sorted(set(sides) - {"west", "east"})
    if unknown:
        raise CheckError(f"flush_sides may name west and east, not {', '.join(unknown)}")
    if len(macros) != settings["count"]:
        details.append(f"{len(macros)} macros of {settings['cell']}, expected {settings['count']}")
    middle = (core[1] + core[3]) / 2

    def flush(gap_to_core, gap_to_die):
        return min(abs(gap_to_core), abs(gap_to_die)) <= tolerance

    rows = {"north": [], "south": []}
    for name, box in sorted(macros.items()):
        row = "north" if (box[1] + box[3]) / 2 > middle else "south"
        rows[row].append((box[0], name, box))
        orientation = ORIENTATION[layout.components[name]["orientation"]]
        if orientation != settings[row]:
            details.append(f"{name} in the {row} row is {orientation}, not {settings[row]}")
        if row == "north" and not flush(core[3] - box[3], die[3] - box[3]):
            details.append(f"{name} is {core[3] - box[3]:.2f} um below the north edge of the core")
        if row == "south" and not flush(box[1] - core[1], box[1] - die[1]):
            details.append(f"{name} is {box[1] - core[1]:.2f} um above the south edge of the core")
    for row, members in rows.items():
        if not members:
            details.append(f"the {row} row is empty")
            continue
        members.sort()
        west, east = members[0][2], members[-1][2]
        if "west" in sides and not flush(west[0] - core[0], west[0] - die[0]):
            details.append(f"{members[0][1]} is {west[0] - core[0]:.2f} um from the west edge of the core")
        if "east" in sides and not flush(core[2] - east[2], die[2] - east[2]):
            details.append(f"{members[-1][1]} is {core[2] - east[2]:.2f} um from the east edge of the core")
    report.result("macros", not details, f"{len(macros)} SRAMs, north {settings['north']}, south {settings['south']}, flush"
                  if not details else "SRAM placement", details)


def is_flop(master):
    pins = master["pins"]
    return "BLOCK" not in master["class"] and "CLK" in pins and ("Q" in pins or "Q_N" in pins)


def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def trace_chains(layout, library, scan_input_pin):
    """Follows each scan_in port through scan inputs, buffers and lockup latches."""
    net_of = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            net_of[connection] = net
    for name, pin in layout.pins.items():
        if pin["net"] is not None:
            net_of[("PIN", name)] = pin["net"]
            layout.nets.setdefault(pin["net"], [])
            if ("PIN", name) not in layout.nets[pin["net"]]:
                layout.nets[pin["net"]].append(("PIN", name))

    def master_of(instance):
        return library.masters[layout.components[instance]["master"]]

    def next_elements(net, seen):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in layout.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out") and layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                        found.append(("PIN", pin))
                    continue
                master = master_of(instance)
                if pin == scan_input_pin and is_flop(master):
                    found.append((instance, pin))
                    continue
                inputs = signal_pins(master, "INPUT")
                outputs = signal_pins(master, "OUTPUT")
                passes = (len(inputs) == 1 and len(outputs) == 1) or (
                    pin == "D" and ("GATE" in master["pins"] or "GATE_N" in master["pins"]))
                if passes and master["pins"].get(pin, {}).get("direction") == "INPUT":
                    for output in outputs:
                        if (instance, output) in net_of:
                            pending.append(net_of[(instance, output)])
        return found

    chains = {}
    for name in sorted(layout.pins):
        if not re.match(r"^scan_in\[\d+\]$|^scan_in$", name):
            continue
        flops = []
        problem = None
        if ("PIN", name) not in net_of:
            chains[name] = (flops, None, "drives no net")
            continue
        net = net_of[("PIN", name)]
        seen = set()
        while True:
            found = next_elements(net, seen)
            if not found:
                problem = f"ends after {len(flops)} flops without reaching a scan_out port"
                break
            if len(found) > 1:
                problem = f"forks after {len(flops)} flops into {', '.join(f'{a}/{b}' for a, b in found[:3])}"
                break
            instance, pin = found[0]
            if instance == "PIN":
                chains[name] = (flops, pin, None)
                break
            if instance in flops:
                problem = f"loops back to {instance}"
                break
            flops.append(instance)
            outputs = [net_of[(instance, output)] for output in signal_pins(master_of(instance), "OUTPUT")
                       if (instance, output) in net_of]
            if not outputs:
                problem = f"stops at {instance}, whose outputs drive nothing"
                break
            net = outputs[0] if len(outputs) == 1 else None
            if net is None:
                merged = set()
                for output in outputs:
                    merged.update(layout.nets.get(output, []))
                net = f"outputs of {instance}"
                layout.nets[net] = list(merged)
        if problem:
            chains[name] = (flops, None, problem)
    return chains


def check_scan(report, layout, library, targets):
    settings = targets["scan"]
    details = []
    if layout.scan_chains:
        source = "SCANCHAINS"
        chains = {}
        for chain in layout.scan_chains.values():
            chains[chain["start"]] = (chain["elements"], chain["stop"], None)
    else:
        source = "netlist trace"
        chains = trace_chains(layout, library, settings["scan_input_pin"])
    lengths = []
    on_chains = set()
    for start, (flops, stop, problem) in sorted(chains.items()):
        if problem:
            details.append(f"{start} {problem}")
            continue
        expected = start.replace("scan_in", "scan_out", 1)
        if stop != expected:
            details.append(f"{start} ends at {stop}, not {expected}")
        duplicates = on_chains.intersection(flops)
        if duplicates:
            details.append(f"{start} shares {len(duplicates)} flops with another chain")
        on_chains.update(flops)
        lengths.append(len(flops))
    if len(chains) != settings["count"]:
        details.append(f"{len(chains)} scan_in ports, expected {settings['count']} chains")
    if lengths and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        if spread > settings["balance_pct"]:
            details.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.1f}%, "
                           f"more than {settings['balance_pct']:.1f}%")
    if settings["every_flop"]:
        unchained = settings.get("unchained", [])
        loose = [name for name, component in layout.components.items()
                 if is_flop(library.masters[component["master"]]) and name not in on_chains
                 and not any(fnmatch.fnmatchcase(name, pattern) for pattern in unchained)]
        if loose:
            details.append(f"{len(loose)} flops are on no chain, e.g. {', '.join(sorted(loose)[:3])}")
    lengths_text = ", ".join(str(length) for length in lengths) or "none"
    report.result("scan", not details, f"{len(chains)} chains from the {source}, lengths {lengths_text}", details)


def check_layers(report, layout, library, variables, targets):
    top = targets["routing"]["top_signal_layer"]
    details = []
    if top not in library.routing_layers:
        raise CheckError(f"layer {top} is no routing layer of the technology LEF")
    limit = library.routing_layers.index(top)
    configured = setting(variables, "MAX_ROUTING_LAYER")[0]
    if configured != top:
        details.append(f"MAX_ROUTING_LAYER is {configured}, not {top}")
    for name, pin in sorted(layout.pins.items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] is None:
            details.append(f"{name} has no layer")
        elif pin["layer"] not in library.routing_layers:
            details.append(f"{name} is on {pin['layer']}, which is no routing layer")
        elif library.routing_layers.index(pin["layer"]) > limit:
            details.append(f"{name} is on {pin['layer']}, above {top}")
    report.result("layers", not details, f"signal pins and MAX_ROUTING_LAYER at or below {top}" if not details
                  else "layers above the limit", details[:20])


# =============================================================================
# Main
# =============================================================================

def load_targets(path, seen=()):
    """Targets of a file; one that names a base takes the base's tables and
    replaces the keys that it gives itself."""
    path = os.path.abspath(path)
    if path in seen:
        raise CheckError(f"{path} names itself as a base")
    with open(path, "rb") as handle:
        targets = tomllib.load(handle)
    base = targets.pop("base", None)
    if base is None:
        return targets
    merged = load_targets(os.path.join(os.path.dirname(path), base), seen + (path,))
    for section, values in targets.items():
        if not isinstance(values, dict) or not isinstance(merged.get(section), dict):
            raise CheckError(f"{path}: [{section}] is no table of the base")
        merged[section] = {**merged[section], **values}
    return merged


def run(arguments):
    targets = load_targets(arguments.targets)
    variables = flow_settings(arguments.config)

    library = Library()
    lefs = arguments.lef or (setting(variables, "TECH_LEF") + setting(variables, "SC_LEF")
                             + (setting(variables, "ADDITIONAL_LEFS") if "ADDITIONAL_LEFS" in variables else []))
    for path in lefs:
        read_lef(path, library)
    if not library.routing_layers:
        raise CheckError("no LEF gives the routing layers")

    layout = read_def(arguments.def_file)
    missing = sorted({component["master"] for component in layout.components.values()} - set(library.masters))
    if missing:
        raise CheckError(f"cells without LEF: {', '.join(missing[:5])}")
    unplaced = [name for name, component in layout.components.items() if component["location"] is None]
    if unplaced:
        raise CheckError(f"{len(unplaced)} components are not placed, e.g. {unplaced[0]}")

    macros = {}
    standard_cells = []
    for name, component in layout.components.items():
        master = library.masters[component["master"]]
        if component["master"] == targets["macros"]["cell"]:
            macros[name] = outline(component, master, layout.units)
        elif master["class"].startswith("CORE") and master["class"] != "CORE SPACER":
            standard_cells.append(name)
    core = core_outline(layout, library, variables, macros)

    report = Report()
    report.lines.append(f"{arguments.def_file}: {len(standard_cells)} standard cells, {len(macros)} SRAMs, "
                        f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    check_utilization(report, layout, library, targets, core, macros, standard_cells)
    check_keepouts(report, layout, library, variables, macros, standard_cells)
    check_pin_sides(report, layout, targets)
    check_macros(report, layout, targets, core, macros)
    check_scan(report, layout, library, targets)
    check_layers(report, layout, library, variables, targets)
    return report


def main():
    parser = argparse.ArgumentParser(description="Holds a placed partition to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--targets", default="scripts/floorplan_targets.toml", help="targets of the check")
    parser.add_argument("--lef", action="append", help="LEF files in place of the flow's")
    parser.add_argument("--report", help="report file")
    arguments = parser.parse_args()

    try:
        report = run(arguments)
        text = "\n".join(report.lines)
        verdict = "FLOORPLAN PASS" if not report.misses else f"FLOORPLAN FAIL ({report.misses} missed)"
        status = 1 if report.misses else 0
    except (CheckError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        text = f"ERROR {error}"
        verdict = "FLOORPLAN FAIL (the check could not run)"
        status = 2
    output = f"{text}\n{verdict}\n"
    sys.stdout.write(output)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(output)
    return status


if __name__ == "__main__":
    sys.exit(main())
