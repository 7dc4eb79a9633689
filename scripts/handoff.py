#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff.py : hand-off folder of both levels with its manifest
# -----------------------------------------------------------------------------
"""Collect the hand-off views of botda and botda_fiber into one folder.

Parasitics and timing figures come from each level's last sign-off run, which
must have passed on the files that are handed off. Each mode's constraints
are resolved to plain SDC by the timer, read back alone with the netlist and
parasitics at every corner, and compared with sign-off's worst slacks.
"""

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

KIT_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
SRAM_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"

# short corner name, standard-cell corner, SRAM corner
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = ("func", "shift")
TOLERANCE = 0.01   # of the mode's clock period

LEVELS = {
    "botda_fiber": {
        "srams": ["RM_IHPSG13_2P_1024x32_c2_bm_bist"],
        "partition_libs": False,
        "sdc": "constraints/botda_fiber.sdc",
        "files": {
            "lef": "build/botda_fiber/botda_fiber.lef",
            "gds": None,
            "netlist": "build/checks/netlists/botda_fiber_final.v",
            "def": "build/botda_fiber/final.def",
        },
    },
    "botda": {
        "srams": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
        "partition_libs": True,
        "sdc": "constraints/botda.sdc",
        "files": {
            "lef": "build/botda/botda.lef",
            "gds": "build/botda/final.gds",
            "netlist": "build/checks/netlists/botda_final.v",
            "def": "build/botda/final.def",
        },
    },
}


# Release 1.2 keeps release 1.1's top database and H-tree, and takes every
# other view from the metal fix's folders and sign-off runs. Release 1.3 has
# release 1.2's partition and a top of its own. Release 2.1, the 115 MHz
# grade, has both levels and constraints of its own, and so has release 2.2.
# Release 1.4 lays out both levels anew, with release 1.3's top scripts.
RELEASE_PATHS = {
    "1.1": [],
    "1.2": [
        ("build/signoff/botda_fiber/", "build/signoff/botda_fiber_eco/"),
        ("build/signoff/botda/", "build/signoff/botda_eco/"),
        ("build/botda/htree/", "build/botda/htree/"),
        ("build/botda_fiber/", "build/eco/botda_fiber/"),
        ("build/botda/", "build/eco/botda/"),
        ("build/checks/", "build/eco/checks/"),
        ("build/density/", "build/eco/density/"),
    ],
    "1.3": [
        ("build/signoff/botda_fiber/", "build/signoff/botda_fiber_eco/"),
        ("build/signoff/botda/", "build/signoff/botda13/"),
        ("build/botda_fiber/", "build/eco/botda_fiber/"),
        ("build/botda/", "build/botda13/"),
        ("build/checks/", "build/botda13/checks/"),
        ("build/density/", "build/botda13/density/"),
        ("flow/botda/", "flow/botda13/"),
    ],
    "1.4": [
        ("build/signoff/botda_fiber/", "build/signoff/botda_fiber14/"),
        ("build/signoff/botda/", "build/signoff/botda14/"),
        ("build/botda_fiber/", "build/botda14/botda_fiber/"),
        ("build/botda/", "build/botda14/botda/"),
        ("build/checks/", "build/botda14/botda/checks/"),
        ("build/density/", "build/botda14/density/"),
        ("flow/botda/", "flow/botda13/"),
    ],
    "2.1": [
        ("build/signoff/botda_fiber/", "build/signoff/botda_fiber_115/"),
        ("build/signoff/botda/", "build/signoff/botda_115/"),
        ("build/botda_fiber/", "build/g115/botda_fiber/"),
        ("build/botda/", "build/g115/botda/"),
        ("build/checks/", "build/g115/botda/checks/"),
        ("build/density/", "build/g115/density/"),
        ("flow/botda/", "flow/botda13/"),
        ("constraints/botda_fiber.sdc", "constraints/botda_fiber_115.sdc"),
        ("constraints/botda.sdc", "constraints/botda_115.sdc"),
    ],
    "2.2": [
        ("build/signoff/botda_fiber/", "build/signoff/botda_fiber_115/"),
        ("build/signoff/botda/", "build/signoff/botda_115/"),
        ("build/botda_fiber/", "build/g115/botda_fiber/"),
        ("build/botda/", "build/g115/botda/"),
        ("build/checks/", "build/g115/botda/checks/"),
        ("build/density/", "build/g115/density/"),
        ("flow/botda/", "flow/botda13/"),
        ("constraints/botda_fiber.sdc", "constraints/botda_fiber_115.sdc"),
        ("constraints/botda.sdc", "constraints/botda_115.sdc"),
    ],
}

# Views that only some releases hand off: from release 1.3 the chains cross
# levels, so test generation gets their order with the lockup latches.
RELEASE_EXTRAS = {
    "1.3": [("build/botda13/checks/scan_description.txt", "test/scan_chains.txt"),
            ("build/botda13/checks/chain_balance.txt", "test/chain_balance.txt")],
    "2.1": [("build/g115/botda/checks/scan_description.txt", "test/scan_chains.txt"),
            ("build/g115/botda/checks/chain_balance.txt", "test/chain_balance.txt"),
            ("build/g115/botda/checks/drain/netlist.txt", "notes/drain_latency.txt")],
    "1.4": [("build/botda14/botda/checks/scan_description.txt", "test/scan_chains.txt"),
            ("build/botda14/botda/checks/chain_balance.txt", "test/chain_balance.txt"),
            ("build/botda14/botda/checks/drain/netlist.txt", "notes/drain_latency.txt")],
}
RELEASE_EXTRAS["2.2"] = RELEASE_EXTRAS["2.1"]
release_paths = RELEASE_PATHS["1.1"]


def moved(path: str) -> str:
    """The release's own copy of a release 1.1 build path."""
    for before, after in release_paths:
        if path.startswith(before):
            return after + path[len(before):]
    return path


def sha256(path: Path) -> str:
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message: str) -> None:
    print(f"FAIL hand-off: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Sign-off runs
# -----------------------------------------------------------------------------
def signoff_report(level: str) -> dict:
    path = Path(moved(f"build/signoff/{level}/report.json"))
    if not path.exists():
        fail(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    if report.get("verdict") != "PASS" or report.get("not_run"):
        fail(f"{path} is no passing whole sign-off run ({report.get('verdict')})")
    for name, digest in report["inputs"].items():
        if name.startswith("build/") and Path(name).exists() and sha256(Path(name)) != digest:
            fail(f"{name} changed since the sign-off run of {level}")
    return report


def liberty(level: str, corner: str) -> list:
    cells, sram = CORNERS[corner]
    libs = [str(KIT_LIB / f"sg13g2_stdcell_{cells}.lib")]
    libs += [str(SRAM_LIB / f"{name}_{sram}.lib") for name in LEVELS[level]["srams"]]
    if LEVELS[level]["partition_libs"]:
        libs.append(moved(f"build/botda_fiber/botda_fiber_{corner}.lib"))
    return libs


def spef_source(level: str, corner: str) -> Path:
    path = Path(moved(f"build/signoff/{level}/parasitics/{CORNERS[corner][0]}.spef"))
    if not path.exists():
        fail(f"no parasitics {path}")
    return path


# -----------------------------------------------------------------------------
# Timer sessions
# -----------------------------------------------------------------------------
def run_timer(timer: str, script: str, env: dict, log: Path) -> str:
    environment = dict(os.environ, **env)
    result = subprocess.run(shlex.split(timer) + [script], env=environment,
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"timer exited {result.returncode}, see {log}")
    return result.stdout


def write_sdc(timer: str, level: str, mode: str, folder: Path, work: Path) -> Path:
    target = folder / f"{level}_{mode}.sdc"
    env = {
        "HANDOFF_TOP": level,
        "SIGNOFF_MODE": mode,
        "HANDOFF_SOURCE_SDC": moved(LEVELS[level]["sdc"]),
        "HANDOFF_SDC": str(work / target.name),
        "HANDOFF_NETLISTS": str(folder / f"{level}.v"),
    }
    for corner in CORNERS:
        env[f"HANDOFF_LIBERTY_{corner}"] = " ".join(liberty(level, corner))
        env[f"HANDOFF_SPEF_{corner}"] = str(folder / f"{level}_{corner}.spef")
    run_timer(timer, "scripts/handoff_sdc.tcl", env, work / f"{level}_{mode}_sdc.log")

    # The driving cell is named without its library, so that every corner's
    # Liberty provides it. The timer's own stamp lines are left out.
    lines = []
    for line in (work / target.name).read_text().splitlines():
        if line.startswith(("# generated-by:", "# libraries:")):
            continue
        lines.append(re.sub(r"^(set_driving_cell) -library \S+ ", r"\1 ", line))
    text = "\n".join(lines) + "\n"
    if "-library" in text or "source " in text or "::env" in text:
        fail(f"{target} still names a library, a sourced file or the environment")
    target.write_text(text)
    return target


def period_of(sdc: Path) -> float:
    match = re.search(r"create_clock -name clk -period ([0-9.]+)", sdc.read_text())
    if not match:
        fail(f"no clock period in {sdc}")
    return float(match.group(1))


def slack(timer: str, level: str, corner: str, sdc: Path, folder: Path, log: Path) -> tuple:
    env = {
        "HANDOFF_TOP": level,
        "HANDOFF_LIBERTY": " ".join(liberty(level, corner)),
        "HANDOFF_NETLISTS": str(folder / f"{level}.v"),
        "HANDOFF_SPEF": str(folder / f"{level}_{corner}.spef"),
        "HANDOFF_SDC": str(sdc),
    }
    output = run_timer(timer, "scripts/handoff_timing.tcl", env, log)
    match = re.search(r"^HANDOFF setup (\S+) hold (\S+)$", output, re.M)
    if not match:
        fail(f"no slack line in {log}")
    return float(match.group(1)), float(match.group(2))


def compare(timer: str, level: str, mode: str, sdc: Path, folder: Path, work: Path,
            figures: dict, corners=tuple(CORNERS)) -> list:
    rows = []
    period = period_of(sdc)
    for corner in corners:
        setup, hold = slack(timer, level, corner, sdc, folder, work / f"{sdc.stem}_{corner}.log")
        for kind, value in (("setup", setup), ("hold", hold)):
            key = f"{kind}_slack_{mode}_{CORNERS[corner][0]}_ns"
            if key not in figures:
                fail(f"sign-off report of {level} has no figure {key}")
            difference = value - figures[key]
            verdict = "pass" if abs(difference) <= TOLERANCE * period else "FAIL"
            rows.append((level, mode, corner, kind, value, figures[key], difference,
                         TOLERANCE * period, verdict))
    return rows


def table(rows: list) -> str:
    header = f"{'level':<12} {'mode':<6} {'corner':<6} {'check':<6} {'hand-off':>9} {'sign-off':>9} {'diff':>8} {'allowed':>8}  verdict"
    lines = [header, "-" * len(header)]
    for level, mode, corner, kind, value, reference, difference, allowed, verdict in rows:
        lines.append(f"{level:<12} {mode:<6} {corner:<6} {kind:<6} {value:>9.4f} {reference:>9.4f} "
                     f"{difference:>+8.4f} {allowed:>8.4f}  {verdict}")
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
def build(args) -> int:
    folder = Path(args.out)
    work = Path(args.work)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    work.mkdir(parents=True, exist_ok=True)

    reports = {level: signoff_report(level) for level in LEVELS}
    copies = []
    for level, spec in LEVELS.items():
        files = spec["files"]
        copies.append((files["lef"], f"{level}.lef"))
        copies.append((files["netlist"], f"{level}.v"))
        if files["gds"]:
            copies.append((files["gds"], f"{level}.gds"))
        for corner in CORNERS:
            copies.append((f"build/{level}/{level}_{corner}.lib", f"{level}_{corner}.lib"))
            copies.append((str(spef_source(level, corner)), f"{level}_{corner}.spef"))
    for level in LEVELS:
        copies.append((f"build/density/{level}.txt", f"notes/{level}_density.txt"))
    copies.append(("flow/botda/htree.tcl", "clock/htree.tcl"))
    for corner in CORNERS:
        copies.append((f"build/botda/htree/arrival_{corner}.rpt", f"clock/arrival_{corner}.rpt"))
    copies = [(moved(source), name) for source, name in copies]
    copies += RELEASE_EXTRAS.get(args.release, [])
    for source, name in copies:
        if not Path(source).exists():
            fail(f"missing view {source}")
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, folder / name)

    rows = []
    for level in LEVELS:
        for mode in MODES:
            sdc = write_sdc(args.timer, level, mode, folder, work)
            rows += compare(args.timer, level, mode, sdc, folder, work, reports[level]["figures"])
    text = table(rows)
    (folder / "timing_check.txt").write_text(text + "\n")
    print(text)

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    if not commit:
        fail("no commit to name in the manifest")
    entries = sorted(path for path in folder.rglob("*") if path.is_file())
    manifest = [f"# release {args.release}, commit {commit}{' with uncommitted changes' if dirty else ''}",
                "# file\tbytes\tsha256"]
    manifest += [f"{path.relative_to(folder)}\t{path.stat().st_size}\t{sha256(path)}" for path in entries]
    (folder / "MANIFEST.tsv").write_text("\n".join(manifest) + "\n")
    print(f"{len(entries)} files in {folder}, commit {commit[:12]}{' (uncommitted changes)' if dirty else ''}")

    if any(row[-1] != "pass" for row in rows):
        print("FAIL hand-off: constraints read alone differ from sign-off")
        return 1
    print("PASS hand-off")
    return 0


def check(args) -> int:
    """One hand-off SDC against sign-off, at the named corners."""
    folder = Path(args.out)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = json.loads(Path(moved(f"build/signoff/{args.level}/report.json")).read_text())
    rows = compare(args.timer, args.level, args.mode, Path(args.sdc), folder, work,
                   report["figures"], tuple(args.corner))
    print(table(rows))
    return 1 if any(row[-1] != "pass" for row in rows) else 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command line of the timer, without its script")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--work", default="build/handoff_work")
    parser.add_argument("--release", default="1.1", choices=list(RELEASE_PATHS))
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("build")
    one = commands.add_parser("check")
    one.add_argument("--level", required=True, choices=list(LEVELS))
    one.add_argument("--mode", required=True, choices=list(MODES))
    one.add_argument("--sdc", required=True)
    one.add_argument("--corner", action="append", required=True, choices=list(CORNERS))
    args = parser.parse_args()
    global release_paths
    release_paths = RELEASE_PATHS[args.release]
    return build(args) if args.command == "build" else check(args)


if __name__ == "__main__":
    sys.exit(main())
