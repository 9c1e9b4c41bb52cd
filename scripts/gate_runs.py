#!/usr/bin/env python3
# ============================================================================
# gate_runs.py    Bench runs against clock gates held open or stuck
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

GATE_MODULE = "otx_clock_gate"


# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

def load_design(path):
    with open(path) as handle:
        design = json.load(handle)
    runs = [entry.split() for entry in design["bench"]["plusargs"]]
    return design["files"], design["bench"]["files"], runs


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs)


def bench_run(simulator, rtl_files, bench_files, plusargs, log_path, seconds):
    command = shlex.split(simulator) + rtl_files + bench_files + plusargs
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    start = time.time()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            status = None
    return judge(log_path, status, time.time() - start)


# A run passes only on exit 0 with BENCH PASS as its last line and no BENCH FAIL.
def judge(log_path, status, seconds=0.0):
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    digests = [line.split()[1] for line in lines if line.startswith("DIGEST ") and len(line.split()) == 2]
    failed = any(line.startswith("BENCH FAIL") for line in lines)
    if status is None:
        verdict = "time-out"
    elif status != 0:
        verdict = f"exit {status}"
    elif failed or not lines or lines[-1] != "BENCH PASS":
        verdict = "fail"
    else:
        verdict = "pass"
    return {"verdict": verdict, "digest": digests[-1] if digests else None, "seconds": seconds, "log": log_path}


def parallel(work, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda item: item(), work))


# ----------------------------------------------------------------------------
# Gated against open
# ----------------------------------------------------------------------------

def gates_open(args):
    rtl_files, bench_files, runs = load_design(args.design)
    if args.only:
        runs = [run for run in runs if run_name(run) in args.only]
    if not runs:
        print("FAIL gates_open: no bench run selected")
        return 1

    work = []
    for plusargs in runs:
        name = run_name(plusargs)
        for kind, extra in (("gated", []), ("open", ["+gates_open"] + args.open_extra.split())):
            log_path = os.path.join(args.out, f"{name}.{kind}.log")
            work.append(lambda p=plusargs + extra, l=log_path:
                        bench_run(args.sim, rtl_files, bench_files, p, l, args.seconds))
    results = parallel(work, args.jobs)

    failures = 0
    print(f"{'run':<20} {'gated':<9} {'open':<9} {'digest gated':<17} {'digest open':<17} seconds")
    for index, plusargs in enumerate(runs):
        gated, opened = results[2 * index], results[2 * index + 1]
        same = gated["digest"] is not None and gated["digest"] == opened["digest"]
        good = gated["verdict"] == "pass" and opened["verdict"] == "pass" and same
        failures += not good
        print(f"{run_name(plusargs):<20} {gated['verdict']:<9} {opened['verdict']:<9} "
              f"{str(gated['digest']):<17} {str(opened['digest']):<17} "
              f"{gated['seconds']:.0f} {opened['seconds']:.0f}{'' if good else '  <-'}")
    if failures:
        print(f"FAIL gates_open: {failures} of {len(runs)} runs failed or differ with the gates held open")
        return 1
    print(f"PASS gates_open: {len(runs)} runs pass gated and open with equal digests")
    return 0


# ----------------------------------------------------------------------------
# Stuck enables
# ----------------------------------------------------------------------------

# Comments blanked to spaces, so that offsets still match the source.
def blank_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def closing_paren(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


INSTANCE = re.compile(r"(?<!module\s)\b" + GATE_MODULE +
                      r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(")


def gate_label(path, instance):
    return f"{os.path.splitext(os.path.basename(path))[0]}.{instance}"


# (file, instance, start, end) of the text inside each instance's .enable( )
def find_gates(rtl_files):
    gates = []
    problems = []
    for path in rtl_files:
        with open(path) as handle:
            text = handle.read()
        masked = blank_comments(text)
        for match in INSTANCE.finditer(masked):
            ports_end = closing_paren(masked, match.end() - 1)
            ports = masked[match.end():ports_end]
            enable = re.search(r"\.enable\s*\(", ports)
            name = gate_label(path, match.group(1))
            if not enable:
                problems.append(f"{name} has no named .enable connection")
                continue
            start = match.end() + enable.end()
            end = closing_paren(masked, start - 1)
            gates.append((path, match.group(1), start, end))
    return gates, problems


def gate_copy(path, start, end, value, folder):
    with open(path) as handle:
        text = handle.read()
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text[:start] + value + text[end:])
    return copy


def decoy_copy(path, clock, folder):
    with open(path) as handle:
        text = handle.read()
    last = text.rindex("endmodule")
    decoy = (f"  logic decoy_gated_clk;\n\n"
             f"  {GATE_MODULE} u_decoy_gate (\n"
             f"    .clk         ({clock}),\n"
             f"    .enable      (1'b1),\n"
             f"    .test_enable (1'b0),\n"
             f"    .gated_clk   (decoy_gated_clk)\n"
             f"  );\n\n")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text[:last] + decoy + text[last:])
    return copy


def gates_stuck(args):
    rtl_files, bench_files, runs = load_design(args.design)
    if args.decoy:
        path, clock = args.decoy.split(":")
        copy = decoy_copy(path, clock, os.path.join(args.out, "decoy"))
        rtl_files = [copy if file == path else file for file in rtl_files]
    runs.sort(key=lambda run: args.first.index(run_name(run)) if run_name(run) in args.first else len(args.first))

    gates, problems = find_gates(rtl_files)
    if args.only:
        gates = [gate for gate in gates if gate[1] in args.only or gate_label(gate[0], gate[1]) in args.only]
    for problem in problems:
        print(f"gate {problem}")
    if problems or not gates:
        print(f"FAIL gate_stuck: {len(gates)} {GATE_MODULE} instances found in the RTL, "
              f"{len(problems)} that could not be tied")
        return 1

    # Stuck at 0 stops at the first run that fails. Stuck at 1 only saves power, so every
    # run must still pass.
    def mutant(gate, value):
        path, instance, start, end = gate
        folder = os.path.join(args.out, f"{gate_label(path, instance)}.{value}")
        copy = gate_copy(path, start, end, f"1'b{value}", folder)
        files = [copy if file == path else file for file in rtl_files]
        results = []
        for plusargs in runs:
            log_path = os.path.join(folder, f"{run_name(plusargs)}.log")
            result = bench_run(args.sim, files, bench_files, plusargs, log_path, args.seconds)
            results.append((run_name(plusargs), result))
            if value == 0 and result["verdict"] != "pass":
                break
        return results

    work = [lambda g=gate, v=value: mutant(g, v) for gate in gates for value in (0, 1)]
    results = parallel(work, args.jobs)

    failures = 0
    print(f"{'gate':<40} {'stuck at 0':<34} stuck at 1")
    for index, gate in enumerate(gates):
        low, high = results[2 * index], results[2 * index + 1]
        caught = [name for name, result in low if result["verdict"] != "pass"]
        high_failed = [name for name, result in high if result["verdict"] != "pass"]
        low_text = f"caught by {caught[0]} ({low[-1][1]['verdict']})" if caught else "SURVIVED every run"
        high_text = f"{len(high) - len(high_failed)} of {len(high)} runs pass"
        good = bool(caught) and not high_failed
        failures += not good
        print(f"{gate_label(gate[0], gate[1]):<40} {low_text:<34} {high_text}"
              f"{'' if good else '  <-'}")
        for name in high_failed:
            print(f"    stuck at 1 fails {name}, see {dict(high)[name]['log']}")
    if failures:
        print(f"FAIL gate_stuck: {failures} of {len(gates)} gates not caught at 0 or failing at 1")
        return 1
    print(f"PASS gate_stuck: {len(gates)} gates, each caught stuck at 0 and passing stuck at 1")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["open", "stuck"])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sim", required=True, help="simulator command with its cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=600, help="limit of one simulation")
    parser.add_argument("--only", nargs="*", default=[], help="runs (open) or gate instances (stuck)")
    parser.add_argument("--open-extra", default="", help="more plusargs for the open runs")
    parser.add_argument("--first", nargs="*", default=[], help="runs tried first against a stuck gate")
    parser.add_argument("--decoy", help="FILE:CLOCK, an unused gate added to FILE on CLOCK")
    args = parser.parse_args()
    return gates_open(args) if args.mode == "open" else gates_stuck(args)


if __name__ == "__main__":
    sys.exit(main())
