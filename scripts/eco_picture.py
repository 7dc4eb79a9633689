# -----------------------------------------------------------------------------
# eco_picture.py : PNG of a metal fix's spares and rerouted wires
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/eco_picture.py -rd def=FILE -rd nets=FILE
#         -rd used=FILE -rd png=FILE -rd width=PIXELS -rd lefs="FILES"
#
# nets: the fix's list of rerouted nets ("net NAME" lines); used: its edit
# report ("spare NAME ..." lines).

import re
import sys

import pya

pixels = int(globals().get("width", "1400"))
text = open(globals()["def"]).read()
rerouted = set(re.findall(r"^net (\S+)$", open(globals()["nets"]).read(), re.M))
used = set(re.findall(r"^spare (\S+) ", open(globals()["used"]).read(), re.M))
if not rerouted or not used:
    # KLayout ends with status 0 on sys.exit(message), so report and exit with 1.
    print("eco_picture: no rerouted nets or no spares used in the lists", file=sys.stderr)
    sys.exit(1)

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

sizes = {}
for lef in globals()["lefs"].split():
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        sizes[name] = (float(width), float(height))

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
groups = {"outline": 1, "macro": 2, "cell": 3, "spare": 4, "used": 5, "wire": 6}
layers = {name: layout.layer(number, 0) for name, number in groups.items()}
top.shapes(layers["outline"]).insert(pya.Box(*die))

# Cells
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
counts = dict.fromkeys(groups, 0)
for name, master, x, y, orient in placed.findall(components):
    if master not in sizes or master.startswith("sg13g2_fill"):
        continue
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    if name in used:
        group = "used"
    elif name.startswith("spare_"):
        group = "spare"
    elif master.startswith("sg13g2_"):
        group = "cell"
    else:
        group = "macro"
    top.shapes(layers[group]).insert(pya.Box(int(x), int(y), int(x) + width, int(y) + height))
    counts[group] += 1

# Rerouted wires, drawn 2 um wide so that they show at this scale
nets = text[text.index("\nNETS "):text.index("END NETS")]
half = units
for entry in nets.split("\n    - ")[1:]:
    name = entry.split()[0]
    if name not in rerouted:
        continue
    for segment in re.findall(r"Metal\d \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
        x1, y1 = int(segment[0]), int(segment[1])
        x2 = x1 if segment[2] == "*" else int(segment[2])
        y2 = y1 if segment[3] == "*" else int(segment[3])
        box = pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        top.shapes(layers["wire"]).insert(box)
        counts["wire"] += 1

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
colours = {"outline": 0x000000, "macro": 0xb0b0b0, "cell": 0xdde4ee, "spare": 0xf0a0a0,
           "used": 0xb00000, "wire": 0x1060d0}
for name, number in groups.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
box = pya.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
height = max(1, round(pixels * box.height() / box.width()))
view.zoom_box(box)
view.save_image(globals()["png"], pixels, height)
print(f"wrote {globals()['png']}, {pixels} x {height} pixels: " +
      ", ".join(f"{count} {name}" for name, count in counts.items() if name != "outline"))
sys.exit(0)
