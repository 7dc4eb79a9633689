# -----------------------------------------------------------------------------
# r13_picture.py : PNG of release 1.3 scan runs and spine clock
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/r13_picture.py -rd def=FILE -rd record=FILE
#         -rd png=FILE -rd width=PIXELS -rd lefs="FILES" [-rd box="X1 Y1 X2 Y2"]
#
# record: the top's scan chain record; box: the window to draw, in um
# (the whole die when left out).

import re
import sys

import pya


# KLayout ends with status 0 on sys.exit(message), so report and exit with 1.
def fail(message):
    print(f"r13_picture: {message}", file=sys.stderr)
    sys.exit(1)


pixels = int(globals().get("width", "1400"))
text = open(globals()["def"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
window = [round(float(value) * units) for value in globals().get("box", "").split()] or die
scale = (window[2] - window[0]) / pixels

sizes = {}
for lef in globals()["lefs"].split():
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        sizes[name] = (float(width), float(height))

# Chain record
segments, chains = {}, []
for line in open(globals()["record"]):
    if line.startswith("#") or not line.strip():
        continue
    if not line.startswith(" "):
        fields = line.split()
        partition = re.match(r"u_fiber(\d)/", fields[3]) if len(fields) == 6 else None
        chains.append({"port": fields[0], "length": int(fields[2]), "members": [],
                       "partition": int(partition.group(1)) if partition else None,
                       "latch": fields[5] if partition else None})
    else:
        chains[-1]["members"].append(line.strip())
if sum(chain["partition"] is not None for chain in chains) != 16 or \
        any(len(chain["members"]) != chain["length"] for chain in chains):
    fail("chain record does not hold 16 partition chains of the stated lengths")
for chain in chains:
    for member in chain["members"]:
        segments[member] = "spine" if chain["partition"] is None else f"fiber{chain['partition']}"

# Net connections and routes
pins, driven = {}, {}
nets = text[text.index("\nNETS "):text.index("END NETS")]
routes = {}
for entry in nets.split("\n    - ")[1:]:
    head, _, wiring = entry.partition("+ ")
    name = head.split()[0]
    pins[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    for cell, pin in pins[name]:
        driven[(cell, pin)] = name
    routes[name] = wiring

def follow(net, trail):
    trail.append(net)
    for cell, pin in pins[net]:
        if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", masters.get(cell, "")) and (cell, "X") in driven:
            follow(driven[(cell, "X")], trail)
    return trail

components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
masters = {name: master for name, master, *_ in placed}

# Scan runs
runs, repeaters = {}, {}
for chain in (chain for chain in chains if chain["partition"] is not None):
    group = f"run{chain['partition']}"
    port = next(net for net, connections in pins.items() if ("PIN", chain["port"]) in connections)
    buffer = next(cell for cell, pin in pins[port] if cell != "PIN")
    inbound = follow(driven[(buffer, "X")], [])
    outbound = follow(driven[(chain["latch"], "Q")], [])
    if (chain["members"][0], "SCD") not in [(cell, pin) for net in inbound for cell, pin in pins[net]] or \
            not any(cell.startswith("scan_select_") for net in outbound for cell, pin in pins[net]):
        fail(f"run of {chain['port']} does not reach its segment or its select")
    for net in inbound + outbound:
        runs[net] = group
        for cell, pin in pins[net]:
            if pin == "A" and cell in masters and masters[cell].startswith("sg13g2_buf") \
                    and not re.match(r"scan_(in|out)_\d+_buffer", cell):
                repeaters[cell] = f"fiber{chain['partition']}"
runs["clk_branch_spine_out"] = "clock_wire"

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
colours = {"cell": 0xe4e4e4, "spine": 0x9a9a9a, "macro": 0xf6f6f6,
           "fiber0": 0x1f5fd0, "fiber1": 0xf08000, "fiber2": 0x20a020, "fiber3": 0x9030c0,
           "run0": 0x1f5fd0, "run1": 0xf08000, "run2": 0x20a020, "run3": 0x9030c0,
           "repeater": 0xffd000, "latch": 0xffffff, "select": 0x000000,
           "clock_wire": 0xd01010, "clock": 0xd01010, "text": 0x000000}
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(colours)}
counts = dict.fromkeys(colours, 0)

def mark(group, x, y, width, height, least):
    least = round(least * scale)
    grow_x, grow_y = max(0, (least - width) // 2), max(0, (least - height) // 2)
    top.shapes(layers[group]).insert(pya.Box(x - grow_x, y - grow_y, x + width + grow_x, y + height + grow_y))
    counts[group] += 1

# Cells
clocks = re.compile(r"clk_tap_(spine|band)$|clk_(spine|band)_delay\d+$|clk_branch_spine$")
for name, master, x, y, orient in placed:
    if master not in sizes or master.startswith("sg13g2_fill"):
        continue
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = int(x), int(y)
    if not master.startswith("sg13g2_"):
        mark("macro", x, y, width, height, 0)
    elif clocks.match(name):
        mark("clock", x, y, width, height, 7)
    elif name.startswith("scan_lockup_") and not name.endswith("_tie"):
        mark("latch", x, y, width, height, 7)
    elif name.startswith("scan_select_"):
        mark("select", x, y, width, height, 6)
    elif name in repeaters:
        mark("repeater", x, y, width, height, 5)
    elif name in segments:
        mark(segments[name], x, y, width, height, 0 if segments[name] == "spine" else 2.5)
    else:
        mark("cell", x, y, width, height, 0)

# Wires, widened so that they show at this scale
for net, group in runs.items():
    half = round((1.2 if group == "clock_wire" else 0.7) * scale)
    wiring = re.sub(r"RECT \( [^)]* \)", "", routes[net])
    for statement in re.split(r"\bNEW\b|\+ ROUTED\b", wiring):
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement)
        previous = None
        for x, y in points:
            point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
            if previous:
                box = pya.Box(min(point[0], previous[0]) - half, min(point[1], previous[1]) - half,
                              max(point[0], previous[0]) + half, max(point[1], previous[1]) + half)
                top.shapes(layers[group]).insert(box)
                counts[group] += 1
            previous = point
if not counts["clock_wire"] or not all(counts[f"run{index}"] for index in range(4)):
    fail("a scan run or the spine clock drop has no routed wire")

# Labels and legend
generator = pya.TextGenerator.default_generator()
size = 15 * scale / units
for name, master, x, y, orient in placed:
    if not master.startswith("sg13g2_") and master in sizes:
        label = name.replace("u_fiber", "fiber ") if name.startswith("u_fiber") else "SRAM"
        corner = pya.Point(int(x) + round(6 * scale), int(y) + round(sizes[master][1] * units - 18 * scale))
        top.shapes(layers["text"]).insert(generator.text(label, layout.dbu, size).moved(corner.x, corner.y))
legend = [("fiber0", "fiber 0 segment, run"), ("fiber1", "fiber 1 segment, run"), ("fiber2", "fiber 2 segment, run"),
          ("fiber3", "fiber 3 segment, run"), ("spine", "spine chain flop"), ("latch", "lockup latch"),
          ("select", "scan select"), ("repeater", "run repeater"), ("clock", "clock taps, delays, drop")]
step, row = pixels // 5, 26
for position, (group, label) in enumerate(legend):
    x = window[0] + round((12 + step * (position % 5)) * scale)
    y = window[1] - round((row * (1 + position // 5) + 4) * scale)
    top.shapes(layers[group]).insert(pya.Box(x, y, x + round(14 * scale), y + round(14 * scale)))
    top.shapes(layers["text"]).insert(generator.text(label, layout.dbu, size).moved(x + round(22 * scale), y))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for name in colours:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[name] + 1}/0@{index + 1}"
    properties.fill_color = colours[name]
    properties.frame_color = 0x000000 if name in ("latch", "select", "repeater", "clock") else \
        0x707070 if name == "macro" else colours[name]
    properties.width = 2 if name == "latch" else 1
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
box = pya.DBox(window[0] / units, (window[1] - (2 * row + 10) * scale) / units, window[2] / units, window[3] / units)
height = max(1, round(pixels * box.height() / box.width()))
view.zoom_box(box)
view.save_image(globals()["png"], pixels, height)
print(f"wrote {globals()['png']}, {pixels} x {height} pixels: " +
      ", ".join(f"{count} {name}" for name, count in counts.items() if count))
sys.exit(0)
