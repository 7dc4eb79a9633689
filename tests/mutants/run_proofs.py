#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_proofs.py : formal proofs on surviving accumulator mutants
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PROOFS = ROOT / "tests" / "mutants"
RTL = ROOT / "rtl"

TOOLS = ["sby", "yosys", "yosys-smtbmc", "yices-smt2"]
TIME_LIMIT_S = 900

# sby's exit codes
SBY_PASS = 0
SBY_FAIL = 2

# held:       the copy with the reset assignment deleted, so the flag holds
#             its value while rst_n is low
# clocked:    the same copy with the flag's enable tied high, as the
#             sign-off mutant does it, so the flag follows its data in reset
# free_grant: the held copy with both grants driven by one free input,
#             which must give a counterexample
# chain:      the chain never grants a drain without its request
# ungated:    a chain copy whose grant ignores the request, which must fail
#
# The sp_ cases repeat held, clocked and free_grant on the single-port
# derivative's accumulator.
CASES = ["held", "clocked", "free_grant", "chain", "ungated", "sp_held", "sp_clocked", "sp_free_grant"]

# accumulator source, stand-in models and miter of each variant
VARIANTS = {
    "": (RTL / "fiber_accum.sv", PROOFS / "formal_models.v", PROOFS / "accum_miter.sv", "accum_miter"),
    "sp_": (RTL / "sp" / "fiber_accum.sv", PROOFS / "formal_models_sp.v", PROOFS / "accum_miter_sp.sv",
            "accum_miter_sp"),
}


def report(case, verdict, detail=""):
    print(f"PROOF {case} {verdict}" + (f": {detail}" if detail else ""))


# =============================================================================
# Mutant copy
# =============================================================================

def make_mutant(folder, source):
    """Copy fiber_accum.sv as fiber_accum_mutant with header_pending_q's reset
    assignment removed, and check that exactly that changed."""
    lines = source.read_text().split("\n")

    assignment = re.compile(r"^\s*header_pending_q\s*<=\s*1'b0;\s*$")
    found = [number for number, line in enumerate(lines) if assignment.match(line)]
    if not found or not any("!rst_n" in line for line in lines[max(found[0] - 4, 0):found[0]]):
        raise RuntimeError("no reset assignment of header_pending_q in fiber_accum.sv")
    del lines[found[0]]

    header = re.compile(r"^module fiber_accum \($")
    renamed = [number for number, line in enumerate(lines) if header.match(line)]
    if len(renamed) != 1:
        raise RuntimeError("module fiber_accum not declared once in fiber_accum.sv")
    lines[renamed[0]] = "module fiber_accum_mutant ("

    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "fiber_accum_mutant.sv"
    path.write_text("\n".join(lines))
    return path


def make_ungated_chain(folder):
    text = (RTL / "fiber_chain.sv").read_text()
    grant = "assign drain_grant     = drain_request & up_credit_ready;"
    if text.count(grant) != 1:
        raise RuntimeError("drain_grant not formed once in fiber_chain.sv")
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "fiber_chain.sv"
    path.write_text(text.replace(grant, "assign drain_grant     = up_credit_ready;"))
    return path


# =============================================================================
# Proof jobs
# =============================================================================

def accum_job(case, variant, mutant):
    source, models, miter, top = VARIANTS[variant]
    defines = "-D FREE_GRANT " if case == "free_grant" else ""
    script = [
        f"read_verilog -formal {models.name}",
        f"read_slang --top {top} {defines}botda_clock_gate.sv fiber_accum.sv fiber_accum_mutant.sv "
        f"{miter.name}",
    ]
    if case == "clocked":
        flag = "$driver$u_mutant.header_pending_q"
        script += [
            f"select -assert-count 1 {top}/c:{flag}",
            f"cd {top}",
            f"connect -port {flag} \\EN 1'1",
            "cd ..",
        ]
    script += [f"prep -top {top}", "flatten"]
    files = [models, RTL / "botda_clock_gate.sv", source, mutant, miter]
    return job_text(script, files, multiclock=True)


def chain_job(chain):
    script = ["read_slang --top chain_grant fiber_chain.sv chain_grant.sv", "prep -top chain_grant"]
    return job_text(script, [chain, PROOFS / "chain_grant.sv"], multiclock=False)


def job_text(script, files, multiclock):
    options = ["mode prove", "depth 8"]
    if multiclock:
        options.append("multiclock on")
    return "\n".join(["[options]", *options, "", "[engines]", "smtbmc yices", "", "[script]", *script, "",
                      "[files]", *map(str, files), ""])


# =============================================================================
# Run
# =============================================================================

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
        if case == "chain":
            job = chain_job(RTL / "fiber_chain.sv")
        elif case == "ungated":
            job = chain_job(make_ungated_chain(folder / "src"))
        else:
            variant = "sp_" if case.startswith("sp_") else ""
            base = case[len(variant):]
            job = accum_job(base, variant, make_mutant(folder / "src", VARIANTS[variant][0]))
    except RuntimeError as error:
        report(case, "ERROR", str(error))
        return 2
    (folder / f"{case}.sby").write_text(job)

    try:
        result = subprocess.run(["sby", "-f", f"{case}.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        report(case, "UNKNOWN", f"no answer in {TIME_LIMIT_S} s")
        return 2
    (folder / "sby.log").write_text(result.stdout + result.stderr)

    elapsed = re.search(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", result.stdout)
    seconds = f"{elapsed.group(1)} s" if elapsed else "time unknown"
    if result.returncode == SBY_PASS and "successful proof by k-induction" in result.stdout:
        report(case, "PASS", f"proved by induction in {seconds}")
        return 0
    if result.returncode == SBY_FAIL and "DONE (FAIL" in result.stdout:
        failed = sorted(set(re.findall(r"failed assertion \S+?\.(\w+) at", result.stdout)))
        trace = re.search(r"Writing trace to VCD file: (\S+)", result.stdout)
        report(case, "FAIL", f"counterexample on {', '.join(failed) or 'an assertion'}"
               + (f", trace {case}/{trace.group(1)}" if trace else ""))
        return 1
    tail = " | ".join(result.stdout.strip().split("\n")[-3:])
    report(case, "UNKNOWN", f"sby exit {result.returncode}: {tail}")
    return 2


def main():
    parser = argparse.ArgumentParser(description="Prove or refute one case; exit 0 proved, 1 refuted, 2 no answer.")
    parser.add_argument("case", choices=CASES)
    parser.add_argument("--work", required=True, help="scratch folder")
    args = parser.parse_args()
    sys.exit(run(args.case, pathlib.Path(args.work).resolve()))


if __name__ == "__main__":
    main()
