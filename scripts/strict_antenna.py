#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# strict_antenna.py : antenna ratios with small diodes not counted
# -----------------------------------------------------------------------------
"""Run the kit's antenna deck with diodes of 0.16 um2 or less not counted.

The kit's deck lets any diode on a net protect it. Hardened blocks bring no
antenna data to the top, so nets that end on a block's pins are judged here
with only diodes over 0.16 um2 counted, and the highest cumulative metal and
via ratios are written beside the marker database.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# the three edits that make the deck strict, each expected exactly once
EDITS = [
    (r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{DECK_DIR}'"),
    (r"\{ var => eval\(layer\.to_s\) \}", lambda m: '{ "d" => diode, var => eval(layer.to_s) }'),
    (r"area\(#\{var\}\) / area\)", lambda m: "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    (r"area\(d\) > 0\.16 \? 1 : 0\)", lambda m: "0)"),
]

# written ahead of the point where the deck drops its ratio layer
RATIO_DUMP = """
# highest cumulative ratios
ratio_rows = []
ar_all_layers.data.each do |net|
  ratio_rows << [net.property('sum_m1_tm2').to_f, net.property('sum_v1_tv2').to_f, net.bbox]
end
File.open($ratio_report, 'w') do |file|
  file.puts "nets #{ratio_rows.size}"
  [[0, 'metal'], [1, 'via']].each do |column, kind|
    ratio_rows.sort_by { |row| -row[column] }.first(10).each do |row|
      centre = row[2].center
      file.puts format('%s %.3f at %.2f %.2f', kind, row[column], centre.x * 0.001, centre.y * 0.001)
    end
  end
end
"""


def build_deck(source: Path, target: Path) -> None:
    text = source.read_text()
    for pattern, replace in EDITS:
        text, count = re.subn(pattern, replace, text, flags=re.M)
        if count != 1:
            sys.exit(f"strict_antenna: edit '{pattern}' matched {count} times in {source}")
    anchor = "\nar_all_layers.forget\n"
    if text.count(anchor) != 1:
        sys.exit(f"strict_antenna: no single 'ar_all_layers.forget' in {source}")
    text = text.replace(anchor, "\n" + RATIO_DUMP + anchor)
    target.write_text(text)


def count_markers(lyrdb: Path) -> dict:
    root = ElementTree.parse(lyrdb).getroot()
    counts = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def read_ratios(path: Path) -> dict:
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("nets "):
        sys.exit(f"strict_antenna: {path} has no net count")
    best = {"nets": int(lines[0].split()[1])}
    for line in lines[1:]:
        match = re.fullmatch(r"(metal|via) (\S+) at (\S+) (\S+)", line)
        if not match:
            sys.exit(f"strict_antenna: unparsed line in {path}: {line}")
        kind = match.group(1)
        if kind not in best:
            best[kind] = (float(match.group(2)), match.group(3), match.group(4))
    if best["nets"] == 0 or "metal" not in best or "via" not in best:
        sys.exit(f"strict_antenna: {path} holds no ratio")
    return best


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--limit", type=float, default=200.0, help="cumulative metal ratio (Ant.b)")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict.drc"
    lyrdb = out / "antenna.lyrdb"
    ratios = out / "ratios.txt"
    log = out / "strict.log"
    for stale in (lyrdb, ratios):
        stale.unlink(missing_ok=True)
    build_deck(DECK_DIR / "antenna.drc", deck)

    command = ["klayout", "-b", "-r", str(deck),
               "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={lyrdb.resolve()}", "-rd", f"threads={args.threads}",
               "-rd", f"ratio_report={ratios.resolve()}"]
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if result.returncode != 0 or not lyrdb.exists() or not ratios.exists():
        print(f"FAIL strict antenna {args.top}: deck exited {result.returncode}, see {log}")
        return 1

    counts = count_markers(lyrdb)
    best = read_ratios(ratios)
    antenna = {name: count for name, count in counts.items() if name.startswith("Ant.")}
    metal, via = best["metal"], best["via"]
    summary = [
        f"strict antenna {args.top}: {args.gds}, {minutes:.1f} min",
        f"nets judged {best['nets']}",
        f"highest metal ratio {metal[0]:.1f} at ({metal[1]}, {metal[2]}) against {args.limit:.0f}",
        f"highest via ratio {via[0]:.2f} at ({via[1]}, {via[2]})",
        "markers " + (", ".join(f"{name} {count}" for name, count in sorted(antenna.items())) or "none"),
    ]
    failed = bool(antenna) or metal[0] >= args.limit
    summary.append(("FAIL" if failed else "PASS") + f" strict antenna {args.top}")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
