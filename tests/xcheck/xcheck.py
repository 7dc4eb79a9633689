#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# xcheck.py : four-state reset run of a design
# -----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift import CheckError, kit_models, leaf_cells, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Run a design from X through reset and check its controls.")
    parser.add_argument("--design", required=True, help="design description (designs/NAME.json)")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="gate netlist in place of the RTL")
    parser.add_argument("--simulate", help="simulator command with {files}, {top} and {seed};"
                        " RTL_SIMULATE or, for a netlist, GATE_SIMULATE by default")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", help="folder that stands in for rtl/, such as a scratch copy")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if args.simulate is None:
        args.simulate = os.environ.get("GATE_SIMULATE" if args.netlist else "RTL_SIMULATE", "")

    try:
        if not args.simulate:
            raise CheckError("no simulator command given")
        for path in (args.design, args.bench):
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        design = json.loads(pathlib.Path(args.design).read_text())
        bench = pathlib.Path(args.bench).resolve()
        top = bench.stem

        entries = ["+define+FUNCTIONAL"] + [f"+define+{name}" for name in args.define]

        # Gate netlist with the kit's models of its cells
        if args.netlist:
            modules = {}
            for path in args.netlist:
                read_netlist(path, modules)
            if design["top"] not in modules:
                raise CheckError(f"no module {design['top']} in {', '.join(args.netlist)}")
            entries += [f"-v {model}" for model in kit_models(leaf_cells(modules, design["top"]))]
            entries += [str(pathlib.Path(path).resolve()) for path in args.netlist]

        # RTL. Modules that the description does not list are taken from the
        # same folder by name, as the kit's cells are from their libraries.
        else:
            rtl = pathlib.Path(args.rtl).resolve() if args.rtl else ROOT / "rtl"
            sources = []
            for name in design["files"]:
                path = ROOT / name
                if path.parent == ROOT / "rtl":
                    path = rtl / path.name
                if not path.is_file():
                    raise CheckError(f"missing source {path}")
                sources.append(path)
            entries += [f"-v {model}" for model in kit_models(set(design.get("macros", [])) - {"botda_fiber"})]
            entries += [str(path) for path in sources]
            entries += [f"-y {rtl}", "+libext+.sv"]
        entries.append(str(bench))

        work = pathlib.Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        files = work / f"{top}_files.f"
        files.write_text("\n".join(entries) + "\n")
        log = work / f"{top}.log"
        command = args.simulate.format(files=shlex.quote(str(files.resolve())), top=top, seed=args.seed)
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation took over {args.timeout} s; see {log}")
    except CheckError as error:
        print(f"could not run: {error}")
        print("XCHECK FAIL (could not run)")
        return 2

    text = log.read_text(errors="replace")
    findings = [line[line.index("xcheck: ") + 8:].strip() for line in text.split("\n") if "xcheck: " in line]
    for line in findings:
        print(line)
    verdicts = [line.strip() for line in text.split("\n") if line.startswith("XCHECK ")]
    if result.returncode == 0 and verdicts and verdicts[-1].startswith("XCHECK PASS") and not findings:
        print(verdicts[-1])
        return 0
    if not verdicts:
        tail = "\n  ".join(text.strip().split("\n")[-5:])
        print(f"the simulation exited {result.returncode} with no verdict; see {log}\n  {tail}")
    print(f"XCHECK FAIL ({len(findings)} findings, exit {result.returncode})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
