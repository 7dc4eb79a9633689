#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_routes.py : held nets and pruned wires of a metal fix
# -----------------------------------------------------------------------------
"""Steps of a metal-only change, all on DEF text.

held:    names the regular nets with wire or vias on the held layers.
prune:   cuts back each touched net's wire to the pins that it still has.
         Wire on the held layers stays as drawn, so a touched net may keep a
         dangling end there, joined to the rest of its wire.
restore: puts back held wire that the router trimmed off a touched net.
compare: lists the nets whose wire changed and the shapes added and removed
         on each layer, and fails if a held layer changed.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class RouteError(Exception):
    pass


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def split_nets(section):
    """Each net's statement, from its '- ' to its ';'."""
    entries = []
    position = section.index("\n    - ")
    while True:
        end = section.index(";", position)
        # A name may hold a semicolon only escaped, which DEF writers avoid.
        entries.append(section[position:end + 1])
        position = section.find("\n    - ", end)
        if position < 0:
            break
    return entries


def net_name(entry):
    return entry.split()[1]


# -----------------------------------------------------------------------------
# Routing statements
# -----------------------------------------------------------------------------

class Piece:
    """One routing statement: a segment, a via or a patch."""

    def __init__(self, line):
        self.line = line
        body = line.strip()
        if body.endswith(";"):
            body = body[:-1].strip()
        words = body.split()
        if words[0] == "+" and words[1] == "ROUTED":
            words = words[2:]
        elif words[0] == "NEW":
            words = words[1:]
        else:
            raise RouteError("unparsed routing line: " + line.strip())
        self.layer = words[0]
        rest = " ".join(words[1:])
        rest = re.sub(r"^TAPER\s+", "", rest)
        rest = re.sub(r"^TAPERRULE\s+\S+\s+", "", rest)
        points = []
        last = None
        for match in POINT.finditer(rest):
            x, y = match.group(1), match.group(2)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        tail = POINT.sub(" ", rest).split()
        self.via = None
        self.patch = False
        if len(points) == 2 and not tail:
            self.kind = "segment"
        elif len(points) == 1 and len(tail) == 1:
            self.kind = "via"
            self.via = tail[0]
        elif len(points) == 1 and tail and tail[0] == "RECT":
            self.kind = "patch"
            self.patch = True
            points = points[:1]
        else:
            raise RouteError("unparsed routing line: " + line.strip())
        self.points = points


def parse_routing(entry):
    """The net's header lines and its routing pieces."""
    lines = entry.split("\n")
    header = []
    pieces = []
    routed = False
    for line in lines:
        words = line.split()
        if words[:2] == ["+", "ROUTED"]:
            routed = True
        if routed and words and words[0] in ("+", "NEW") and (words[0] == "NEW" or words[1] == "ROUTED"):
            pieces.append(Piece(line))
        elif routed and line.strip() in ("", ";"):
            continue
        elif routed:
            raise RouteError("unparsed line after the routing: " + line.strip())
        else:
            header.append(line)
    return header, pieces


# -----------------------------------------------------------------------------
# held
# -----------------------------------------------------------------------------

def on_held(piece, layers, vias):
    if piece.layer in layers and piece.kind != "via":
        return True
    if piece.kind == "via":
        return any(piece.via.startswith(prefix) for prefix in vias)
    return False


def held(arguments):
    text = open(arguments.def_file).read()
    start, end = nets_section(text)
    names = []
    for entry in split_nets(text[start:end]):
        _, pieces = parse_routing(entry)
        if any(on_held(piece, arguments.layers, arguments.vias) for piece in pieces):
            names.append(net_name(entry))
    with open(arguments.out, "w") as out:
        out.write("".join(name + "\n" for name in names))
    print(f"{len(names)} nets with wire on {' '.join(arguments.layers + arguments.vias)}")


# -----------------------------------------------------------------------------
# prune
# -----------------------------------------------------------------------------

def read_touched(path):
    touched = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "net" and len(words) == 2:
            name = words[1]
            touched[name] = {"lost": [], "kept": []}
        elif words[0] in ("lost", "kept") and len(words) == 5 and name:
            touched[name][words[0]].append(tuple(int(value) for value in words[1:]))
        else:
            raise RouteError(f"{path}: unparsed line: {line.strip()}")
    return touched


def via_layers(via):
    """The two layers that a via joins, from its name."""
    match = re.match(r"(Top)?Via(\d)", via)
    if not match:
        raise RouteError("unknown via " + via)
    level = int(match.group(2))
    if match.group(1):
        names = ["Metal5", "TopMetal1", "TopMetal2"]
        return names[level - 1], names[level]
    return f"Metal{level}", f"Metal{level + 1}"


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def prune_net(pieces, kept_boxes, layers, vias):
    """Pieces left once every dangling end off the kept pins is cut back."""
    alive = list(range(len(pieces)))

    def nodes(piece):
        if piece.kind == "via":
            x, y = piece.points[0]
            return [(layer, x, y) for layer in via_layers(piece.via)]
        return [(piece.layer, x, y) for x, y in piece.points]

    def on_segment(node, piece):
        if piece.kind != "segment" or node[0] != piece.layer:
            return False
        (x1, y1), (x2, y2) = piece.points
        x, y = node[1], node[2]
        return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and \
            (x1 == x2 == x or y1 == y2 == y)

    removed = 0
    changed = True
    while changed:
        changed = False
        solid = [index for index in alive if not pieces[index].patch]
        held_nodes = set()
        for index in solid:
            if pieces[index].kind == "via" and on_held(pieces[index], layers, vias):
                held_nodes.update(nodes(pieces[index]))
        for index in list(solid):
            piece = pieces[index]
            # a held via keeps the segment that it lands on, or its pad is
            # too small on its own
            if on_held(piece, layers, vias) or (piece.kind == "segment" and
                                                 any(node in held_nodes for node in nodes(piece))):
                continue
            for node in nodes(piece):
                touching = sum(1 for other in solid if other != index and
                               (node in nodes(pieces[other]) or on_segment(node, pieces[other])))
                anchored = node[0] == "Metal1" and any(inside(node[1:], box) for box in kept_boxes)
                if touching == 0 and not anchored:
                    alive.remove(index)
                    solid.remove(index)
                    removed += 1
                    changed = True
                    break
        for index in [index for index in alive if pieces[index].patch]:
            node = nodes(pieces[index])[0]
            if not any(node in nodes(pieces[other]) or on_segment(node, pieces[other])
                       for other in alive if not pieces[other].patch):
                alive.remove(index)
                removed += 1
                changed = True
    return [pieces[index] for index in alive], removed


def die_area(text):
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise RouteError("no rectangular DIEAREA")
    return tuple(int(value) for value in match.groups())


def piece_box(piece, margin):
    xs = [x for x, _ in piece.points]
    ys = [y for _, y in piece.points]
    return (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)


def blockages(die, holes):
    """Rectangles that cover the die but none of the holes, band by band."""
    edges = sorted({die[1], die[3]} | {y for hole in holes for y in (hole[1], hole[3])
                                         if die[1] < y < die[3]})
    rectangles = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] < high and hole[3] > low)
        x = die[0]
        for left, right in spans:
            if left > x:
                rectangles.append((x, low, left, high))
            x = max(x, right)
        if x < die[2]:
            rectangles.append((x, low, die[2], high))
    return rectangles


def render(header, pieces):
    lines = list(header)
    for number, piece in enumerate(pieces):
        body = piece.line.strip().rstrip(";").strip()
        words = body.split()
        if words[0] == "NEW":
            body = " ".join(words[1:])
        else:
            body = " ".join(words[2:])
        lead = "+ ROUTED" if number == 0 else "NEW"
        lines.append(f"      {lead} {body}")
    return "\n".join(lines).rstrip().rstrip(";").rstrip() + " ;"


def prune(arguments):
    text = open(arguments.def_file).read()
    touched = read_touched(arguments.nets)
    start, end = nets_section(text)
    section = text[start:end]
    found = set()
    report = []
    for entry in split_nets(section):
        name = net_name(entry)
        if name not in touched:
            continue
        found.add(name)
        if not touched[name]["lost"]:
            continue
        header, pieces = parse_routing(entry)
        if not pieces:
            continue
        left, removed = prune_net(pieces, touched[name]["kept"], arguments.layers, arguments.vias)
        kept_held = sum(1 for piece in left if on_held(piece, arguments.layers, arguments.vias))
        report.append(f"{name}: {len(pieces)} pieces, {removed} cut, {kept_held} on held layers kept")
        if left:
            new_entry = render(header, left)
        else:
            new_entry = "\n".join(header).rstrip().rstrip(";").rstrip() + " ;"
        section = section.replace(entry, new_entry, 1)
    missing = set(touched) - found
    # new nets have no statement with wire yet, but every one must be there
    if missing:
        raise RouteError("touched nets missing from the DEF: " + " ".join(sorted(missing)[:5]))
    with open(arguments.out, "w") as out:
        out.write(text[:start] + section + text[end:])
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print(f"{len(report)} nets cut back, {len(touched)} touched")

    # The router does not keep to the global route's layers, so each layer
    # that it may use but must not change is blocked, but for the touched
    # nets' own wire there. A blocked cut layer keeps it from dropping a new
    # via onto a held wire.
    holes = {}
    for entry in split_nets(section):
        if net_name(entry) in touched:
            for piece in parse_routing(entry)[1]:
                if on_held(piece, arguments.layers, arguments.vias):
                    layer = piece.via.split("_")[0] if piece.kind == "via" else piece.layer
                    margin = arguments.via_margin if piece.kind == "via" else arguments.margin
                    holes.setdefault(layer, []).append(piece_box(piece, margin))
    die = die_area(text)
    with open(arguments.blockages, "w") as out:
        for layer in arguments.block:
            for box in blockages(die, holes.get(layer, [])):
                out.write(f"{layer} {box[0]} {box[1]} {box[2]} {box[3]}\n")


# -----------------------------------------------------------------------------
# restore
# -----------------------------------------------------------------------------

def piece_key(piece):
    return (piece.layer, piece.kind, tuple(piece.points), piece.via,
            piece.line.split("RECT")[-1].strip() if piece.patch else "")


def restore(arguments):
    """Puts back held wire that the router trimmed off a touched net.

    The router trims a wire end that leads to no pin, held layers included.
    Such a piece is put back as drawn, and the check after it judges whether
    the result is sound.
    """
    pruned_text = open(arguments.pruned).read()
    text = open(arguments.def_file).read()
    touched = read_touched(arguments.nets)
    pruned = {net_name(entry): entry for entry in split_nets(pruned_text[slice(*nets_section(pruned_text))])}
    start, end = nets_section(text)
    section = text[start:end]
    report = []
    for entry in split_nets(section):
        name = net_name(entry)
        if name not in touched or name not in pruned:
            continue
        _, kept = parse_routing(pruned[name])
        if not any(on_held(piece, arguments.layers, arguments.vias) for piece in kept):
            continue
        header, pieces = parse_routing(entry)
        present = {piece_key(piece) for piece in pieces}
        missing = [piece for piece in kept if piece_key(piece) not in present
                   and on_held(piece, arguments.layers, arguments.vias)]
        report.append(f"{name}: {len(missing)} held pieces restored")
        if missing:
            section = section.replace(entry, render(header, pieces + missing), 1)
    with open(arguments.out, "w") as out:
        out.write(text[:start] + section + text[end:])
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print(f"{len(report)} nets with held wire, {sum(1 for line in report if ': 0 held' not in line)} restored")


# -----------------------------------------------------------------------------
# compare
# -----------------------------------------------------------------------------

def shapes(entry):
    """The net's wire as a set of (layer, statement) pairs, patches included."""
    _, pieces = parse_routing(entry)
    found = set()
    for piece in pieces:
        if piece.kind == "via":
            found.add((piece.via.split("_")[0], piece.kind, tuple(piece.points), piece.via))
        else:
            found.add((piece.layer, piece.kind, tuple(piece.points), piece.line.split("RECT")[-1].strip()
                       if piece.patch else ""))
    return found


def compare(arguments):
    before_text = open(arguments.before).read()
    after_text = open(arguments.def_file).read()
    before = {net_name(entry): entry for entry in split_nets(before_text[slice(*nets_section(before_text))])}
    after = {net_name(entry): entry for entry in split_nets(after_text[slice(*nets_section(after_text))])}
    changed_layers = {}
    rerouted = []
    for name in sorted(set(before) | set(after)):
        old = shapes(before[name]) if name in before else set()
        new = shapes(after[name]) if name in after else set()
        if old == new:
            continue
        rerouted.append(name)
        for shape in old ^ new:
            sign = "+" if shape in new else "-"
            key = shape[0]
            changed_layers.setdefault(key, [0, 0])[0 if sign == "+" else 1] += 1
    held = [layer for layer in changed_layers
            if layer in arguments.layers or any(layer.startswith(prefix) for prefix in arguments.vias)]
    with open(arguments.out, "w") as out:
        out.write(f"nets rerouted: {len(rerouted)}\n")
        for layer in sorted(changed_layers):
            added, removed = changed_layers[layer]
            out.write(f"layer {layer}: {added} shapes added, {removed} removed\n")
        for name in rerouted:
            out.write(f"net {name}\n")
    print(f"{len(rerouted)} nets rerouted, layers changed: {' '.join(sorted(changed_layers)) or 'none'}")
    if held:
        raise RouteError("held layers changed: " + " ".join(sorted(held)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    for step in ("held", "prune", "restore", "compare"):
        sub = steps.add_parser(step)
        sub.add_argument("--def", dest="def_file", required=True)
        sub.add_argument("--layers", nargs="+", required=True)
        sub.add_argument("--vias", nargs="+", required=True)
        sub.add_argument("--out", required=True)
    steps.choices["prune"].add_argument("--nets", required=True)
    steps.choices["prune"].add_argument("--report", required=True)
    steps.choices["prune"].add_argument("--blockages", required=True)
    steps.choices["prune"].add_argument("--block", nargs="+", required=True)
    steps.choices["prune"].add_argument("--margin", type=int, required=True)
    steps.choices["prune"].add_argument("--via-margin", type=int, required=True)
    steps.choices["compare"].add_argument("--before", required=True)
    steps.choices["restore"].add_argument("--pruned", required=True)
    steps.choices["restore"].add_argument("--nets", required=True)
    steps.choices["restore"].add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        {"held": held, "prune": prune, "restore": restore, "compare": compare}[arguments.step](arguments)
    except (RouteError, ValueError, KeyError) as error:
        print(f"eco_routes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
