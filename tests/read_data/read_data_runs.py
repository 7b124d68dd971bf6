#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# read_data_runs.py
# Bench runs with SRAM read data poisoned outside reads
# -----------------------------------------------------------------------------

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

MEMORIES = (["RB", "RP", "MB"] + [f"MP{bank}" for bank in range(4)] + ["LB"]
            + [f"REC{slot}" for slot in range(16)])


class RunError(Exception):
    pass


# =============================================================================
# Design file
# =============================================================================

def bench_runs(design_path, cases, chosen):
    """Runs of the design file as (name, plusargs), in its order."""
    design = json.load(open(design_path, encoding="utf-8"))
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    runs = []
    for line in design["bench"]["plusargs"]:
        arguments = line.split()
        names = [argument[len("+test="):] for argument in arguments if argument.startswith("+test=")]
        if len(names) != 1:
            raise RunError(f"{design_path}: no single +test= in '{line}'")
        if not any(argument.startswith("+cases=") for argument in arguments):
            arguments.append(f"+cases={cases}")
        arguments.append(f"+period_ns={period}")
        runs.append((names[0], arguments))
    if chosen:
        unknown = set(chosen) - {name for name, _ in runs}
        if unknown:
            raise RunError(f"{design_path} has no run {', '.join(sorted(unknown))}")
        runs = [run for run in runs if run[0] in chosen]
    if not runs:
        raise RunError(f"{design_path}: no bench runs")
    return runs


# =============================================================================
# One run
# =============================================================================

def bench_run(simulator, name, arguments, poison, folder):
    """Runs the bench once; returns whether it passed, its log, the tally by
    memory and the run's length in cycles.

    A run passes when the simulator exits 0, the bench says BENCH PASS and
    not BENCH FAIL, and the checker reports no error. The tally file is made
    empty first, because the checkers only append to it.
    """
    log = os.path.join(folder, f"{name}.log")
    report = os.path.join(folder, f"{name}.reads")
    open(report, "w", encoding="utf-8").close()
    command = simulator + arguments + [f"+read_data_poison={poison}", f"+read_data_report={report}"]
    with open(log, "w", encoding="utf-8") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = open(log, encoding="utf-8", errors="replace").read().splitlines()
    passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines \
        and not any("read data: " in line for line in lines)

    # Length of the stimulus, from the bench's closing figure
    cycles = next((int(line.split()[-1]) for line in lines if line.startswith("FIGURE cycles ")), sys.maxsize)

    tally = {}
    for line in open(report, encoding="utf-8"):
        memory, armed, reads, replaced = line.split()
        tally[memory] = (armed == "1", int(reads), int(replaced))
    return passed, log, tally, cycles


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="bench runs with SRAM read data poisoned outside reads")
    parser.add_argument("--simulator", required=True, help="command that builds and runs the bench, less its plusargs")
    parser.add_argument("--design", required=True, help="design file whose bench runs are taken")
    parser.add_argument("--cases", required=True, help="cases folder for runs that name none")
    parser.add_argument("--out", required=True, help="folder of logs and tallies")
    parser.add_argument("--runs", nargs="*", default=[], help="only these runs")
    parser.add_argument("--poison", default="all", help="all, none or a list such as MB,REC3")
    parser.add_argument("--named", help="file that receives the memories named by a failure")
    arguments = parser.parse_args()

    try:
        simulator = shlex.split(arguments.simulator)
        if not simulator or not shutil.which(simulator[0]):
            raise RunError(f"no simulator in '{arguments.simulator}'")
        runs = bench_runs(arguments.design, arguments.cases, arguments.runs)
    except (OSError, ValueError, KeyError, StopIteration, RunError) as error:
        print(f"read data: {error}")
        return 2
    os.makedirs(arguments.out, exist_ok=True)

    # Every run with the chosen memories poisoned
    failed = []
    totals = {memory: [0, 0] for memory in MEMORIES}
    problems = []
    for name, plusargs in runs:
        passed, log, tally, cycles = bench_run(simulator, name, plusargs, arguments.poison, arguments.out)
        print(f"{name}: BENCH {'PASS' if passed else 'FAIL'}" + ("" if passed else f", see {log}"))
        if not passed:
            failed.append((name, plusargs, tally, cycles))
        if not tally:
            problems.append(f"{name} wrote no tally, so no checker ran")
        for memory, (armed, reads, replaced) in tally.items():
            if memory not in totals:
                problems.append(f"{name} has a memory outside the table: {memory}")
                continue
            totals[memory][0] += reads
            totals[memory][1] += replaced if armed else 0
        for memory in MEMORIES:
            if tally and memory not in tally:
                problems.append(f"{name} has no checker in {memory}")

    # Each memory read and poisoned somewhere, or its check did not run
    if arguments.poison != "none":
        print(f"read data: {'memory':<6} {'reads':>8} {'poisoned':>9}  over {len(runs)} runs")
        for memory in MEMORIES:
            reads, replaced = totals[memory]
            armed = arguments.poison == "all" or memory in arguments.poison.split(",")
            print(f"read data: {memory:<6} {reads:>8} {replaced:>9}")
            if armed and (reads == 0 or replaced == 0):
                problems.append(f"{memory} unchecked: {reads} reads, {replaced} cycles poisoned")

    # The shortest failed run again, first with no memory poisoned and then
    # with each memory poisoned alone, to name it
    named = []
    candidates = [run for run in failed if run[2]]
    if candidates and arguments.poison != "none":
        name, plusargs, tally, _ = min(candidates, key=lambda run: run[3])
        folder = os.path.join(arguments.out, "alone", "none")
        os.makedirs(folder, exist_ok=True)
        clean, _, _, _ = bench_run(simulator, name, plusargs, "none", folder)
        suspects = [memory for memory in MEMORIES if clean and tally.get(memory, (False,))[0]]
        if not clean:
            print(f"{name}: fails with no memory poisoned too, so the failure names no memory")
        for memory in suspects:
            folder = os.path.join(arguments.out, "alone", memory)
            os.makedirs(folder, exist_ok=True)
            passed, _, _, _ = bench_run(simulator, name, plusargs, memory, folder)
            if not passed:
                named.append(memory)
        if named:
            print(f"{name}: fails with read data of {' '.join(named)} poisoned alone")
        elif clean:
            print(f"{name}: fails with all memories poisoned, and with none alone")
    if arguments.named:
        with open(arguments.named, "w", encoding="utf-8") as handle:
            handle.write("".join(f"{memory}\n" for memory in named))

    for problem in problems:
        print(f"read data: {problem}")
    if failed:
        print(f"read data: FAIL, {len(failed)} of {len(runs)} runs fail"
              + (f", stale read data taken from {' '.join(named)}" if named else ""))
        return 1
    if problems:
        print("read data: FAIL, check incomplete")
        return 1
    if arguments.poison == "none":
        print(f"read data: PASS, {len(runs)} runs with no read data poisoned")
    else:
        memories = "every memory" if arguments.poison == "all" else arguments.poison
        print(f"read data: PASS, {len(runs)} runs with the read data of {memories} poisoned outside read cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
