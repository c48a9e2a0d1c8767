#!/usr/bin/env python3
"""Port trace comparison of two RTL versions over the testbench's runs"""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def step(message):
    print(f"[port-trace] {message}", flush=True)


def run_bench(args, side, files, plusargs):
    """Run one bench run under the trace harness; return its name, whether the bench passed, and the trace."""
    name = plusargs.split()[0].split("=", 1)[1]
    folder = os.path.join(args.out, side)
    os.makedirs(folder, exist_ok=True)
    trace = os.path.join(folder, f"{name}.trace")
    log = os.path.join(folder, f"{name}.log")
    command = (args.sim.split() + args.cells + files + args.bench + [os.path.join(REPO, "scripts", "port_trace.sv")]
               + ["--top", "port_trace", "--timescale", "1ns/1ps", "--threads", "1"] + plusargs.split()
               + [f"+trace={trace}"])
    if os.path.exists(trace):
        os.remove(trace)
    start = time.time()
    with open(log, "w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    passed = False
    with open(log) as handle:
        for line in handle:
            passed |= line.strip() == "BENCH PASS"
            if line.strip() == "BENCH FAIL":
                passed = False
    step(f"{side} {name}: {'BENCH PASS' if passed else 'no BENCH PASS'} in {time.time() - start:.0f} s (log {log})")
    return name, passed, trace


def read_trace(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        lines = handle.readlines()
    if not lines or not lines[-1].startswith("end "):
        return None
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file whose bench plusargs list the runs")
    parser.add_argument("--reference", nargs="+", required=True, help="RTL files of the reference release")
    parser.add_argument("--candidate", nargs="+", required=True, help="RTL files of the release compared")
    parser.add_argument("--bench", nargs="+", required=True, help="model and testbench files")
    parser.add_argument("--cells", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--sim", required=True, help="simulator command (SIM_RUN)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    runs = json.load(open(args.design))["bench"]["plusargs"]
    step(f"{len(runs)} runs, reference and candidate, {args.jobs} at a time, traces in {args.out}")
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for plusargs in runs:
            jobs.append((plusargs, pool.submit(run_bench, args, "reference", args.reference, plusargs),
                         pool.submit(run_bench, args, "candidate", args.candidate, plusargs)))
        results = [(plusargs, reference.result(), candidate.result()) for plusargs, reference, candidate in jobs]

    failures = 0
    differing = 0
    for plusargs, (name, reference_passed, reference_trace), (_, candidate_passed, candidate_trace) in results:
        reference_lines = read_trace(reference_trace)
        candidate_lines = read_trace(candidate_trace)
        if reference_lines is None or candidate_lines is None:
            print(f"FAIL {name}: a trace is missing or was not closed "
                  f"({reference_trace if reference_lines is None else candidate_trace})")
            failures += 1
            continue
        if not reference_passed:
            print(f"FAIL {name}: the reference run did not end in BENCH PASS")
            failures += 1
        if not candidate_passed:
            print(f"FAIL {name}: the candidate run did not end in BENCH PASS")
            failures += 1
        if reference_lines == candidate_lines:
            print(f"same {name}: {len(reference_lines)} trace lines, {reference_lines[-1].strip()}")
            continue
        differing += 1
        for number, (left, right) in enumerate(zip(reference_lines, candidate_lines), 1):
            if left != right:
                break
        else:
            number = min(len(reference_lines), len(candidate_lines)) + 1
            left = reference_lines[number - 1] if number <= len(reference_lines) else "(end of file)\n"
            right = candidate_lines[number - 1] if number <= len(candidate_lines) else "(end of file)\n"
        print(f"DIFF {name}: first difference at trace line {number}")
        print(f"  reference {left.strip()[:160]}")
        print(f"  candidate {right.strip()[:160]}")

    if failures or differing:
        print(f"FAIL port-trace: {differing} of {len(results)} runs differ, {failures} failures")
        return 1
    print(f"PASS port-trace: the port outputs are equal cycle by cycle in all {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
