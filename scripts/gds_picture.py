# -----------------------------------------------------------------------------
# gds_picture.py : PNG of a merged GDS, every level drawn
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd png=FILE
#         -rd width=PIXELS [-rd layers=LYP]

import os
import sys

import pya

lyp = globals().get("layers") or os.path.join(
    os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
pixels = int(globals().get("width", "1200"))

view = pya.LayoutView()
view.load_layout(gds, True)
if not os.path.exists(lyp):
    print(f"gds_picture: no layer properties {lyp}")
    sys.exit(1)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, round(pixels * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, pixels, height)
print(f"wrote {png}, {pixels} x {height} pixels")
