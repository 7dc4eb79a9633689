#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_mutants.py : release 1.2 benches and mutants of the new RTL lines
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift import CheckError, kit_models  # noqa: E402

DESIGNS  = ("designs/botda_fiber_eco.json", "designs/botda_eco.json")
SOURCE   = "build/eco/src/rtl"
PATCH    = ROOT / "eco" / "rtl.patch"
RUN_TIME = 300

# =============================================================================
# Mutants
# =============================================================================

# Each mutant is a name and its edits (file, text, replacement). The text of
# the first edit lies on a line that eco/rtl.patch adds or changes. The last
# mutant keeps the tap read as it was and inverts bit 11 where samples enter
# the delay line, which only a write shortly before a shot can tell apart.
MUTANTS = [
    ("address", [("fiber_regs.sv", "ADDRESS_FORMAT  = 11'h004", "ADDRESS_FORMAT  = 11'h005")]),
    ("decode_low_bits", [("fiber_regs.sv", "write_valid & (write_address == ADDRESS_FORMAT)",
                          "write_valid & (write_address[2:0] == ADDRESS_FORMAT[2:0])")]),
    ("decode_without_valid", [("fiber_regs.sv", "write_valid & (write_address == ADDRESS_FORMAT)",
                               "(write_address == ADDRESS_FORMAT)")]),
    ("config_written_term", [("fiber_regs.sv", "write_coef | write_scale | write_format",
                              "write_coef | write_scale")]),
    ("reset_value", [("fiber_regs.sv", "format_q <= 1'b0;", "format_q <= 1'b1;")]),
    ("enable_any_write", [("fiber_regs.sv", "end else if (write_format) begin", "end else if (write_valid) begin")]),
    ("enable_with_scale", [("fiber_regs.sv", "end else if (write_format) begin",
                            "end else if (write_format | write_scale) begin")]),
    ("data_bit", [("fiber_regs.sv", "format_q <= write_data[0];", "format_q <= write_data[1];")]),
    ("output_tied", [("fiber_regs.sv", "assign sample_format = format_q;", "assign sample_format = 1'b0;")]),
    ("tap_without_xor", [("fiber_fir.sv", "{delay_line[8*i][11] ^ sample_format, delay_line[8*i][10:0]}",
                          "{delay_line[8*i][11], delay_line[8*i][10:0]}")]),
    ("tap_or", [("fiber_fir.sv", "delay_line[8*i][11] ^ sample_format", "delay_line[8*i][11] | sample_format")]),
    ("tap_wrong_bit", [("fiber_fir.sv", "{delay_line[8*i][11] ^ sample_format, delay_line[8*i][10:0]}",
                        "{delay_line[8*i][11], delay_line[8*i][10] ^ sample_format, delay_line[8*i][9:0]}")]),
    ("tap_first_only", [("fiber_fir.sv", "{delay_line[8*i][11] ^ sample_format,",
                         "{delay_line[8*i][11] ^ (sample_format & (i == 0)),")]),
    ("product_untouched", [("fiber_fir.sv", "product[i] = $signed(tap_sample[i])",
                            "product[i] = $signed(delay_line[8*i])")]),
    ("fir_port", [("botda_fiber.sv", ".sample_format (sample_format),", ".sample_format (1'b0),")]),
    ("regs_port", [("botda_fiber.sv", ".sample_format  (sample_format)", ".sample_format  ()")]),
    ("regs_config_port", [("botda_fiber.sv", ".config_written (config_written),", ".config_written (),")]),
    ("format_at_line_input", [
        ("fiber_fir.sv", "{delay_line[8*i][11] ^ sample_format, delay_line[8*i][10:0]}",
         "{delay_line[8*i][11], delay_line[8*i][10:0]}"),
        ("fiber_fir.sv", "delay_line[0] <= sample;", "delay_line[0] <= {sample[11] ^ sample_format, sample[10:0]};"),
    ]),
]

# Adds a trailing blank, which changes nothing, so the mutant must survive.
NO_OP = ("no_op", [("fiber_regs.sv", "assign sample_format = format_q;", "assign sample_format = format_q; ")])

# Added lines that need no mutant of their own: declarations, block syntax,
# and port hookups whose only change is their alignment.
PLAIN = re.compile(r"^(logic\b.*;|(input|output)\s+logic\b.*|always_ff\b.*|if \(!rst_n\) begin|end( else)? begin|end)$")


def patch_lines():
    """{file: [added or changed lines]} of the RTL patch, without comments and blanks."""
    added, removed, name = {}, {}, None
    for line in PATCH.read_text().split("\n"):
        if line.startswith("+++ "):
            name = pathlib.Path(line[4:].split()[0]).name
            added[name], removed[name] = [], set()
        elif name and line[:1] in "+-" and not line.startswith(("+++", "---")):
            text = line[1:].split("//")[0].strip()
            if text:
                (added[name].append(text) if line[0] == "+" else removed[name].add(" ".join(text.split())))
    return {name: [text for text in lines if " ".join(text.split()) not in removed[name]]
            for name, lines in added.items()}


def check_mutants(mutants, lines):
    """Every mutant starts on a patch line and every functional patch line has a mutant."""
    for name, edits in mutants:
        file, text, replacement = edits[0]
        if text == replacement:
            raise CheckError(f"mutant {name} changes nothing")
        if not any(text in line for line in lines.get(file, [])):
            raise CheckError(f"mutant {name}: '{text}' is on no line that the patch adds to {file}")
    missing = [f"{file}: {line}" for file, texts in lines.items() for line in texts
               if not PLAIN.match(line) and not any(edits[0][0] == file and edits[0][1] in line
                                                    for _, edits in mutants)]
    if missing:
        raise CheckError("patch lines without a mutant:\n  " + "\n  ".join(missing))


def mutate(name, edits, source, work):
    """A copy of the RTL folder with the edits made, each on exactly one place."""
    folder = work / name / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source, folder)
    for file, text, replacement in edits:
        path = folder / file
        content = path.read_text()
        if content.count(text) != 1:
            raise CheckError(f"mutant {name}: '{text}' occurs {content.count(text)} times in {file}")
        path.write_text(content.replace(text, replacement))
    return folder


# =============================================================================
# Bench runs
# =============================================================================

class Level:
    def __init__(self, path):
        design = json.loads((ROOT / path).read_text())
        bench = design["bench"]
        self.top = bench["top"]
        self.files = design["files"]
        self.bench_files = bench["files"]
        self.macros = set(design.get("macros", [])) - {"botda_fiber"}
        self.budget = bench.get("seconds")
        period = design["clocks"][0]["period_ns"]
        self.runs = [(self.name(words), shlex.split(words) + [f"+period_ns={period:g}"])
                     for words in bench["plusargs"]]
        for name in design.get("bench", {}).get("data", []):
            if not (ROOT / name).is_dir():
                raise CheckError(f"{path}: missing data folder {name}")

    def name(self, words):
        parts = dict(word[1:].split("=", 1) for word in shlex.split(words))
        return f"{self.top}:{parts.get('test', 'default')}" + ("" if "cases" not in parts else
                                                                 f"({pathlib.Path(parts['cases']).name})")

    def file_list(self, rtl, folder):
        """The simulator's file list, with the RTL taken from folder rtl."""
        sources = [rtl / pathlib.Path(name).name if name.startswith(SOURCE + "/") else ROOT / name
                   for name in self.files]
        sources += [ROOT / name for name in self.bench_files]
        for path in sources:
            if not path.is_file():
                raise CheckError(f"missing source {path}")
        entries = ["+define+FUNCTIONAL"] + [f"-v {model}" for model in kit_models(self.macros)]
        folder.mkdir(parents=True, exist_ok=True)
        listing = folder / f"{self.top}_files.f"
        listing.write_text("\n".join(entries + [str(path) for path in sources]) + "\n")
        return listing


def run_one(simulate, listing, top, name, words, log):
    """(outcome, seconds) with outcome pass, fail or error. Only a bench verdict counts."""
    command = simulate.format(files=shlex.quote(str(listing)), top=top, seed=1) + " " + shlex.join(words)
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIME)
    except subprocess.TimeoutExpired:
        return "error", RUN_TIME
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    lines = [line.strip() for line in text.split("\n") if line.strip()]
    if "BENCH FAIL" in lines:
        return "fail", seconds
    if result.returncode == 0 and lines and lines[-1] == "BENCH PASS":
        return "pass", seconds
    return "error", seconds


def run_levels(simulate, levels, rtl, work, jobs):
    """{run name: (outcome, seconds, log)} of every run of every level on one RTL folder."""
    jobs_list = []
    for level in levels:
        listing = level.file_list(rtl, work)
        for name, words in level.runs:
            log = work / (re.sub(r"[^\w.-]", "_", name) + ".log")
            jobs_list.append((name, listing, level.top, words, log))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {name: (pool.submit(run_one, simulate, listing, top, name, words, log), log)
                   for name, listing, top, words, log in jobs_list}
        return {name: (*future.result(), log) for name, (future, log) in futures.items()}


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Run the release 1.2 benches, or mutants of the new RTL lines.")
    parser.add_argument("mode", choices=("bench", "mutants"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", default=SOURCE, help="the patched RTL folder")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*", help="mutants by name")
    parser.add_argument("--no-op", action="store_true", help="add a mutant that changes nothing, which must survive")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    simulate = os.environ.get("RTL_SIMULATE", "")
    try:
        if not simulate:
            raise CheckError("RTL_SIMULATE names no simulator")
        source = (ROOT / args.rtl).resolve()
        if not source.is_dir():
            raise CheckError(f"missing RTL folder {source}; run make eco-source")
        levels = [Level(path) for path in DESIGNS]
        mutants = MUTANTS + ([NO_OP] if args.no_op else [])
        if args.mode == "mutants":
            check_mutants(mutants, patch_lines())
        if args.only:
            unknown = set(args.only) - {name for name, _ in mutants}
            if unknown:
                raise CheckError(f"no mutant named {', '.join(sorted(unknown))}")
            mutants = [mutant for mutant in mutants if mutant[0] in args.only]

        # patched RTL as it stands, copied as the mutants are
        baseline = run_levels(simulate, levels, mutate("baseline", [], source, work), work / "baseline", args.jobs)
    except CheckError as error:
        print(f"could not run: {error}")
        return 2

    print(f"{'run':<52} {'result':<7} {'seconds':>7}")
    for name, (outcome, seconds, log) in baseline.items():
        print(f"{name:<52} {outcome:<7} {seconds:7.1f}")
    broken = [name for name, (outcome, _, _) in baseline.items() if outcome != "pass"]
    for level in levels:
        total = sum(seconds for name, (_, seconds, _) in baseline.items() if name.startswith(level.top + ":"))
        print(f"{level.top}: {len(level.runs)} runs in {total:.1f} s, budget {level.budget} s")
        if level.budget is not None and total > level.budget:
            broken.append(f"{level.top} over its budget")
    if broken:
        print(f"BENCH FAIL: {', '.join(broken)}; logs in {work / 'baseline'}")
        return 1
    print(f"BENCH PASS: {len(baseline)} runs")
    if args.mode == "bench":
        return 0

    # mutants, every run of every level on each
    print()
    print(f"{'mutant':<22} {'result':<9} caught by")
    survived, errors = [], []
    for name, edits in mutants:
        try:
            folder = mutate(name, edits, source, work)
        except CheckError as error:
            print(f"could not run: {error}")
            return 2
        outcomes = run_levels(simulate, levels, folder, work / name, args.jobs)
        caught = [run for run, (outcome, _, _) in outcomes.items() if outcome == "fail"]
        broken = [run for run, (outcome, _, _) in outcomes.items() if outcome == "error"]
        if broken:
            errors.append(name)
            result = "ERROR"
        elif caught:
            result = "caught"
        else:
            survived.append(name)
            result = "SURVIVED"
        shown = ", ".join(run.split(":", 1)[1] if run.startswith("botda_fiber_tb:") else run for run in caught)
        print(f"{name:<22} {result:<9} {len(caught):2d}: {shown}" + (f"; no verdict: {', '.join(broken)}" if broken else ""))

    print()
    if errors:
        print(f"MUTANTS FAIL: {len(errors)} could not run ({', '.join(errors)}); logs in {work}")
        return 2
    if survived:
        print(f"MUTANTS FAIL: {len(survived)} of {len(mutants)} survived ({', '.join(survived)})")
        return 1
    print(f"MUTANTS PASS: {len(mutants)} of {len(mutants)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
