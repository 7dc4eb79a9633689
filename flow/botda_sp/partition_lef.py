# ------------------------------------------------------------------------------
# partition_lef.py : partition abstract with openings at its edge pins
# ------------------------------------------------------------------------------
"""Writes a copy of the partition's LEF for the top's router. The partition's
rails and straps reach up to 0.63 um past its south and north edges, and the
abstract's blockage follows them, so it covers the approach to every Metal4
pin on those edges and the router finds no access point. On each layer that
carries a signal pin, the blockage past the outline is kept but opened in
front of each pin on that edge, by PIN_OPENING um to either side of it, so
that the router reaches a pin straight from outside and runs nowhere else
in the strip past the outline."""

import argparse
import re
import sys

PIN_OPENING = 0.30


def numbers(line):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as source:
        lines = source.read().split("\n")

    # Outline and signal pin shapes, by layer
    size = None
    pins = {}
    pin = None
    supply = False
    shapes = []
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, supply, shapes = words[1], False, []
        elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            supply = True
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            shapes.append((layer, numbers(line)[:4]))
        elif pin and words == ["END", pin]:
            if not supply:
                for shape_layer, box in shapes:
                    pins.setdefault(shape_layer, []).append(box)
            pin = None
    if size is None or not pins:
        sys.exit("partition_lef: no SIZE or no signal pins in " + arguments.lef)
    width, height = size

    # Blockage past the outline, opened in front of the pins on that edge
    def pieces(box, layer_pins):
        x0, y0, x1, y1 = box
        inner = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
        result = [inner]
        strips = [
            ("south", (x0, y0, x1, 0.0)) if y0 < 0.0 else None,
            ("north", (x0, height, x1, y1)) if y1 > height else None,
            ("west", (x0, inner[1], 0.0, inner[3])) if x0 < 0.0 else None,
            ("east", (width, inner[1], x1, inner[3])) if x1 > width else None,
        ]
        for strip in filter(None, strips):
            side, (sx0, sy0, sx1, sy1) = strip
            along_x = side in ("south", "north")
            edge = {"south": 0.0, "north": height, "west": 0.0, "east": width}[side]
            holes = []
            for px0, py0, px1, py1 in layer_pins:
                touches = (py0 <= edge <= py1) if along_x else (px0 <= edge <= px1)
                if touches:
                    holes.append((px0, px1) if along_x else (py0, py1))
            start, end = (sx0, sx1) if along_x else (sy0, sy1)
            cursor = start
            for low, high in sorted(holes):
                low, high = low - PIN_OPENING, high + PIN_OPENING
                if low > cursor:
                    result.append((cursor, sy0, low, sy1) if along_x else (sx0, cursor, sx1, low))
                cursor = max(cursor, high)
            if cursor < end:
                result.append((cursor, sy0, end, sy1) if along_x else (sx0, cursor, sx1, end))
        return result

    opened = 0
    inside_obs = False
    layer = None
    output = []
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside_obs = True
        elif inside_obs and words == ["END"]:
            inside_obs = False
        elif inside_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside_obs and words[:1] == ["RECT"] and layer in pins:
            box = tuple(numbers(line)[:4])
            parts = pieces(box, pins[layer])
            if parts != [box]:
                indent = line[:len(line) - len(line.lstrip())]
                output.extend(indent + "RECT  %.3f %.3f %.3f %.3f ;" % part for part in parts)
                opened += 1
                continue
        output.append(line)

    with open(arguments.out, "w") as target:
        target.write("\n".join(output))
    print(f"partition_lef: {opened} blockage rectangles opened at the pins on {', '.join(sorted(pins))}")


if __name__ == "__main__":
    main()
