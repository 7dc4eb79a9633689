#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_proofs.py : formal proofs of the radix-8 ratio divider
# -----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PROOFS = ROOT / "tests" / "ratio"
GOLD = ROOT / "rtl" / "spine_fitter_divider.sv"
RATIO = ROOT / "rtl" / "grade115" / "spine_fitter_ratio.sv"

TOOLS = ["sby", "yosys", "yosys-smtbmc", "yices-smt2"]
TIME_LIMIT_S = 240

# equal:         the grade's divider, within the operand bound
# broken:        a copy whose quintuple ORs in place of adding, which must fail
# free_operands: the grade's divider with free operands, which must fail
CASES = ["equal", "broken", "free_operands"]

# prove:   k-induction with the strengthening assertions
# bounded: the same assertions from reset
# cover:   a finished division and a restart are reachable
# outputs: the outputs alone, over a whole division
#
# Every step of the bounded check costs the solver as much as the
# induction step, so its depth ends at the second digit of a division. The
# outputs alone cannot be proved at any useful depth, but a bad case shows its
# counterexample there at once, where the strengthening would fail first.
TASKS = {"equal": ["prove", "bounded", "cover"], "broken": ["prove", "outputs"],
         "free_operands": ["prove", "outputs"]}
BOUND = 5
OUTPUT_BOUND = 12


def report(case, verdict, detail=""):
    print(f"PROOF {case} {verdict}" + (f": {detail}" if detail else ""))


# =============================================================================
# Broken copy
# =============================================================================

def make_broken(folder):
    text = RATIO.read_text()
    good = "quintuple_q <= (single_in << 2) + single_in;"
    if text.count(good) != 1:
        raise RuntimeError(f"quintuple_q not formed once in {RATIO.name}")
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / RATIO.name
    path.write_text(text.replace(good, "quintuple_q <= (single_in << 2) | single_in;"))
    return path


# =============================================================================
# Proof job
# =============================================================================

def job_text(case, ratio):
    tasks = TASKS[case]
    defines = "-D FREE_OPERANDS " if case == "free_operands" else ""
    sources = f"{GOLD.name} {ratio.name} ratio_miter.sv"
    options = {"prove": ["mode prove", "depth 2"], "bounded": ["mode bmc", f"depth {BOUND}"],
               "cover": ["mode cover", "depth 12"], "outputs": ["mode bmc", f"depth {OUTPUT_BOUND}"]}
    script = [f"{task}: read_slang --top ratio_miter "
              + ("-D INDUCTION " if task in ("prove", "bounded") else "") + defines + sources for task in tasks]
    return "\n".join([
        "[tasks]", *tasks, "",
        "[options]", *(f"{task}: {line}" for task in tasks for line in options[task]), "",
        "[engines]", "smtbmc yices", "",
        "[script]", *script, "prep -top ratio_miter", "",
        "[files]", str(GOLD), str(ratio), str(PROOFS / "ratio_miter.sv"), ""])


def task_verdict(case, task, output):
    """PASS, FAIL or UNKNOWN of one task, with its detail."""
    summary = [line.split(" summary: ", 1)[1] for line in output.split("\n")
               if f"[{case}_{task}] summary: " in line]
    done = re.search(re.escape(f"[{case}_{task}]") + r" DONE \((\w+), rc=\d+\)", output)
    status = done.group(1) if done else "UNKNOWN"
    elapsed = [re.match(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", line) for line in summary]
    seconds = next((f"{match.group(1)} s" for match in elapsed if match), "time unknown")
    failed = sorted(set(name for line in summary
                        for name in re.findall(r"(?:failed assertion|unreached cover statement) \S+?\.(\w+) at",
                                               line)))
    names = ", ".join(failed) or "an assertion"

    if status == "PASS":
        if task == "prove" and "successful proof by k-induction." not in summary:
            return "UNKNOWN", f"{task} passed without an induction step"
        detail = {"prove": "proved by induction", "bounded": f"no counterexample in {BOUND} steps",
                  "cover": "every cover reached", "outputs": f"no counterexample in {OUTPUT_BOUND} steps"}[task]
        return "PASS", f"{task} {detail} in {seconds}"
    if status == "FAIL" and task == "cover":
        return "FAIL", f"cover {names} unreached"
    if status == "FAIL":
        trace = next((line.split(": ", 1)[1] for line in summary if line.startswith("counterexample trace")), None)
        return "FAIL", f"{task} counterexample on {names}" + (f", trace {trace}" if trace else "")
    if task == "prove" and any("returned FAIL for induction" in line for line in summary):
        return "UNKNOWN", f"{task} undecided, induction step fails on {names}"
    return "UNKNOWN", f"{task} ended {status}"


# =============================================================================
# Run
# =============================================================================

def end_session(session):
    for stat in pathlib.Path("/proc").glob("[0-9]*/stat"):
        try:
            fields = stat.read_text().rsplit(")", 1)[1].split()
        except (OSError, IndexError):
            continue
        if int(fields[3]) == session:
            try:
                os.kill(int(stat.parent.name), signal.SIGKILL)
            except ProcessLookupError:
                pass


def run(case, work):
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        report(case, "ERROR", "missing " + ", ".join(missing))
        return 2

    folder = work / case
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    try:
        ratio = make_broken(folder / "src") if case == "broken" else RATIO
    except RuntimeError as error:
        report(case, "ERROR", str(error))
        return 2
    (folder / f"{case}.sby").write_text(job_text(case, ratio))

    # sby starts each solver in a process group of its own, so a time-out ends
    # every process of the session that sby leads.
    process = subprocess.Popen(["sby", "-f", "-j", str(len(TASKS[case])), f"{case}.sby"], cwd=folder,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        end_session(process.pid)
        process.communicate()
        report(case, "UNKNOWN", f"no answer in {TIME_LIMIT_S} s")
        return 2
    (folder / "sby.log").write_text(output)

    verdicts = [task_verdict(case, task, output) for task in TASKS[case]]
    details = "; ".join(detail for _, detail in verdicts)
    if any(verdict == "FAIL" for verdict, _ in verdicts):
        report(case, "FAIL", details)
        return 1
    if any(verdict == "UNKNOWN" for verdict, _ in verdicts):
        tail = " | ".join(output.strip().split("\n")[-3:])
        report(case, "UNKNOWN", f"{details}; sby exit {process.returncode}: {tail}")
        return 2
    if process.returncode != 0:
        report(case, "UNKNOWN", f"{details}; sby exit {process.returncode}")
        return 2
    report(case, "PASS", details)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Prove or refute one case; exit 0 proved, 1 refuted, 2 no answer.")
    parser.add_argument("case", choices=CASES)
    parser.add_argument("--work", required=True, help="scratch folder")
    args = parser.parse_args()
    sys.exit(run(args.case, pathlib.Path(args.work).resolve()))


if __name__ == "__main__":
    main()
