#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mutants.py : drain mask bench against listed RTL mutants
# ------------------------------------------------------------------------------
"""Runs the drain mask bench on copies of the RTL, each with one listed mutant.

Each line of the list is NAME, FILE, ORIGINAL and MUTANT, separated by tabs.
ORIGINAL must occur exactly once in FILE. A mutant is killed when a test ends
in BENCH FAIL. The unchanged RTL runs first and must pass, and a run that
ends without a verdict fails the whole script.
"""

import argparse
import json
import os
import pathlib
import shlex
import shutil
import subprocess
import sys


def read_list(path):
    mutants = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: {len(fields)} fields, not 4")
        mutants.append(fields)
    return mutants


def make_tree(folder, change):
    if folder.exists():
        shutil.rmtree(folder)
    for name in ("rtl", "designs"):
        shutil.copytree(name, folder / name)
    if change is None:
        return
    file_name, original, mutant = change
    target = folder / file_name
    text = target.read_text()
    count = text.count(original)
    if count != 1:
        sys.exit(f"{file_name}: '{original}' occurs {count} times, not once")
    target.write_text(text.replace(original, mutant))


def file_list(folder, design, libraries, bench):
    files = json.loads((folder / "designs" / f"{design}.json").read_text())["files"]
    lines = ["+define+FUNCTIONAL"] + [f"-v {library}" for library in libraries]
    lines += [str(folder / name) for name in files] + [bench]
    path = folder / f"{design}.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(list_path, test, log, args):
    command = (os.environ["RTL_SIMULATE"].replace("{files}", str(list_path))
               .replace("{top}", "botda_drain_mask_tb").replace("{seed}", "1"))
    full = f"{args.pin} timeout {args.timeout} {command} +test={test}"
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(full), stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = pathlib.Path(log).read_text().splitlines()
    last = lines[-1] if lines else ""
    if status == 0 and last == "BENCH PASS":
        return "pass"
    if status != 0 and last == "BENCH FAIL":
        return "fail"
    return f"no verdict (exit {status})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--test", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pin", default="")
    parser.add_argument("--timeout", default="120")
    args = parser.parse_args()
    if "RTL_SIMULATE" not in os.environ:
        sys.exit("RTL_SIMULATE is not set")

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cases = [("unchanged", None)] + [(name, (file, original, mutant))
                                     for name, file, original, mutant in read_list(args.list)]
    problems = 0
    for name, change in cases:
        folder = work / name
        make_tree(folder, change)
        list_path = file_list(folder, args.design, args.library, args.bench)
        verdicts = {test: run(list_path, test, folder / f"{test}.log", args) for test in args.test}
        summary = ", ".join(f"{test} {verdict}" for test, verdict in verdicts.items())
        if any(verdict.startswith("no verdict") for verdict in verdicts.values()):
            outcome = "ERROR"
        elif change is None:
            outcome = "pass" if all(verdict == "pass" for verdict in verdicts.values()) else "FAIL"
        else:
            outcome = "killed" if "fail" in verdicts.values() else "SURVIVED"
        if outcome in ("ERROR", "FAIL", "SURVIVED"):
            problems += 1
        print(f"{name}: {outcome} ({summary})", flush=True)
    print(f"{len(cases) - 1} mutants, {problems} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
