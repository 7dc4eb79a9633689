#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prefix_modules.py : renamed copy of a design's RTL
# -----------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import sys

# Every unit that the files define is renamed, and every use of its name with
# it. Kit cells and SRAM macros are defined elsewhere, so they keep their
# names.
DEFINITION = re.compile(r"^\s*(?:module|macromodule|package|interface|program)\s+(?:automatic\s+|static\s+)?"
                        r"([A-Za-z_][\w$]*)", re.M)


def main():
    parser = argparse.ArgumentParser(description="Copy a design's RTL with its units renamed.")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, help="folder of the renamed copy")
    parser.add_argument("--list", required=True, help="file list to write")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    design = json.loads(pathlib.Path(args.design).read_text())
    if design.get("inc"):
        sys.exit(f"{args.design}: include folders are not copied")
    sources = [pathlib.Path(name) for name in design["files"]]
    texts = {}
    for source in sources:
        if not source.is_file():
            sys.exit(f"{source}: no such file")
        texts[source] = source.read_text()

    # Unit names
    names = []
    for source, text in texts.items():
        for match in DEFINITION.finditer(text):
            if match.group(1) in names:
                sys.exit(f"{source}: {match.group(1)} is defined twice")
            names.append(match.group(1))
    if design["top"] not in names:
        sys.exit(f"{args.design}: top {design['top']} is defined in none of its files")
    use = re.compile(r"(?<![\w$`])(" + "|".join(re.escape(name) for name in names) + r")(?![\w$])")

    # Renamed copies
    out = pathlib.Path(args.out)
    written = []
    for source, text in texts.items():
        target = out / (source.relative_to(root) if source.is_absolute() else source)
        target.parent.mkdir(parents=True, exist_ok=True)
        renamed = use.sub(lambda match: args.prefix + match.group(1), text)
        left = [match.group(1) for match in DEFINITION.finditer(renamed) if not match.group(1).startswith(args.prefix)]
        if left:
            sys.exit(f"{source}: {', '.join(left)} not renamed")
        target.write_text(f"// renamed copy of {source}, every unit prefixed with {args.prefix}\n" + renamed)
        written.append(target)

    pathlib.Path(args.list).write_text("".join(f"{path}\n" for path in written))
    print(f"{len(names)} units renamed with {args.prefix} in {len(written)} files: {' '.join(names)}")


if __name__ == "__main__":
    main()
