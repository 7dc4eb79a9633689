#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_reset.py : scratch RTL copy with one reset behind a define
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
DEFINE = "XCHECK_DROP_RESET"


def main():
    parser = argparse.ArgumentParser(description=f"Copy rtl/ and put one register's reset under `ifndef {DEFINE}.")
    parser.add_argument("--file", required=True, help="RTL file name, such as fiber_chain.sv")
    parser.add_argument("--register", required=True)
    parser.add_argument("--scratch", required=True, help="folder that receives the copy")
    args = parser.parse_args()

    scratch = pathlib.Path(args.scratch)
    if scratch.exists():
        shutil.rmtree(scratch)
    shutil.copytree(ROOT / "rtl", scratch)

    # The first assignment of a register is the one in its reset branch.
    path = scratch / args.file
    lines = path.read_text().split("\n")
    assignment = re.compile(rf"^\s*{re.escape(args.register)}\s*<=")
    index = next((number for number, line in enumerate(lines) if assignment.match(line)), None)
    if index is None:
        sys.exit(f"no assignment of {args.register} in {args.file}")
    if not any("!rst_n" in line for line in lines[max(index - 4, 0):index]):
        sys.exit(f"the first assignment of {args.register} in {args.file} is not under a reset")

    lines[index:index + 1] = [f"`ifndef {DEFINE}", lines[index], "`endif"]
    path.write_text("\n".join(lines))
    print(f"{path}: {lines[index + 1].strip()} under `ifndef {DEFINE}")


if __name__ == "__main__":
    main()
