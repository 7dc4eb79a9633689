# ------------------------------------------------------------------------------
# channels.py : global route congestion beside the spine's north SRAM
# ------------------------------------------------------------------------------
"""Counts the global route's congested gcells in the two channels between the
spine's north SRAM and the inner partitions, and the cells placed in the
north band above the partitions."""

import argparse
import re
import sys


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def placed_components(def_file):
    """Each placed component as (name, master, x, y, orientation) in um."""
    units = 1000.0
    found = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    found.append((name, master, int(x) / units, int(y) / units, orientation))
    return found


def congested_gcells(report):
    """Each congested gcell edge as (x_centre, y_centre, direction, over)."""
    cells = []
    direction = None
    over = None
    with open(report) as text:
        for line in text:
            if line.startswith("violation type:"):
                direction = line.split(":")[1].strip().split()[0]
            elif "capacity:" in line:
                capacity = int(re.search(r"capacity:(\d+)", line).group(1))
                usage = int(re.search(r"usage:(\d+)", line).group(1))
                over = usage - capacity
            elif line.strip().startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
                x0, y0, x1, y1 = numbers[:4]
                cells.append(((x0 + x1) / 2, (y0 + y1) / 2, direction, over))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="globally routed DEF")
    parser.add_argument("--congestion", required=True, help="the global route's congestion report")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the partition and SRAM")
    parser.add_argument("--sram", required=True, help="master of the spine's SRAMs")
    parser.add_argument("--partition", default="botda_fiber")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    components = placed_components(arguments.def_file)
    partitions = sorted((x, x + sizes[arguments.partition][0], y + sizes[arguments.partition][1])
                        for name, master, x, y, orientation in components if master == arguments.partition)
    srams = sorted(((y, x) for name, master, x, y, orientation in components if master == arguments.sram))
    if len(partitions) != 4 or len(srams) != 2:
        sys.exit("channels: expected 4 partitions and 2 spine SRAMs")

    sram_width, sram_height = sizes[arguments.sram]
    north_y, north_x = srams[-1]
    bottom, top = north_y, north_y + sram_height
    channels = {
        "west": (partitions[1][1], north_x),
        "east": (north_x + sram_width, partitions[2][0]),
    }
    band_floor = max(partition[2] for partition in partitions)

    lines = []
    total_cells = 0
    total_tracks = 0
    for side, (left, right) in channels.items():
        inside = [cell for cell in congested_gcells(arguments.congestion)
                  if left <= cell[0] < right and bottom <= cell[1] < top]
        gcells = len({(round(x, 2), round(y, 2)) for x, y, direction, over in inside})
        tracks = sum(max(over, 0) for x, y, direction, over in inside)
        total_cells += gcells
        total_tracks += tracks
        lines.append(f"{side:<8} {left:9.2f} {right:9.2f} {right - left:7.2f} {gcells:8d} {tracks:8d}")

    fixed_masters = {arguments.partition, arguments.sram}
    band_cells = sum(1 for name, master, x, y, orientation in components
                     if y >= band_floor and master not in fixed_masters
                     and not master.startswith(("sg13g2_fill", "sg13g2_decap")))

    with open(arguments.out, "w") as out:
        out.write(f"Global route congestion beside the spine's north SRAM {arguments.label}\n")
        out.write(f"north SRAM y {bottom:.2f} to {top:.2f} um\n\n")
        out.write(f"{'channel':<8} {'x0_um':>9} {'x1_um':>9} {'width':>7} {'gcells':>8} {'tracks':>8}\n")
        out.write("\n".join(lines) + "\n")
        out.write(f"{'both':<8} {'':>9} {'':>9} {'':>7} {total_cells:8d} {total_tracks:8d}\n\n")
        out.write(f"cells in the north band (y >= {band_floor:.2f} um)  {band_cells}\n")


if __name__ == "__main__":
    main()
