#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gating_runs.py
# Runs of the gated SRAM clock bench
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

MEMORIES = (["RB", "RP", "MB"] + [f"MP{bank}" for bank in range(4)] + ["LB"]
            + [f"REC{slot}" for slot in range(16)])

TALLY = re.compile(r"^gating tally (\S+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+) ([01]{4})$")
VIOLATION = re.compile(r"gating: (\S+) in cycle (\d+): (.*)$")
CLOSING = re.compile(r"^gating( tally |: \d+ violations)")


class RunError(Exception):
    pass


# =============================================================================
# Runs of the sign-off entry
# =============================================================================

def bench_runs(config, top, design_path, record_phase, chosen):
    """Runs of the [[extra_bench]] entry of top as (name, plusargs), in its order.

    Each run must name the copy's record read phase, so that sign-off and
    these runs judge the copy against the same table.
    """
    with open(config, "rb") as handle:
        entries = [entry for entry in tomllib.load(handle).get("extra_bench", []) if entry.get("top") == top]
    if len(entries) != 1:
        raise RunError(f"{config} has {len(entries)} [[extra_bench]] entries of {top}, not one")
    design = json.load(open(design_path, encoding="utf-8"))
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    runs = []
    for line in entries[0]["plusargs"]:
        arguments = shlex.split(line)
        names = [argument[len("+test="):] for argument in arguments if argument.startswith("+test=")]
        if len(names) != 1:
            raise RunError(f"{config}: no single +test= in '{line}'")
        phases = [argument for argument in arguments if argument.startswith("+record_read_phase=")]
        if phases != [f"+record_read_phase={record_phase}"]:
            raise RunError(f"{config}: run {names[0]} gives {' '.join(phases) or 'no record read phase'}, "
                           f"but the copy reads the record banks in phase {record_phase}")
        runs.append((names[0], arguments + [f"+period_ns={period}"]))
    if chosen:
        unknown = set(chosen) - {name for name, _ in runs}
        if unknown:
            raise RunError(f"{config} has no run {', '.join(sorted(unknown))}")
        runs = [run for run in runs if run[0] in chosen]
    return runs


# =============================================================================
# One run
# =============================================================================

def bench_run(simulator, name, arguments, folder):
    """Runs the bench once; returns whether it passed, its log, the
    violations as (memory, cycle, text) and the tally by memory.

    A run passes when the simulator exits 0, the last line before the
    checkers' closing lines is BENCH PASS, no line says BENCH FAIL and no
    checker reported a violation.
    """
    log = os.path.join(folder, f"{name}.log")
    with open(log, "w", encoding="utf-8") as handle:
        status = subprocess.run(simulator + arguments, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = open(log, encoding="utf-8", errors="replace").read().splitlines()
    violations = []
    for line in lines:
        found = VIOLATION.search(line)
        if found and (found[1], int(found[2]), found[3]) not in violations:
            violations.append((found[1], int(found[2]), found[3]))
    body = [line.strip() for line in lines if line.strip() and not CLOSING.match(line)]
    passed = status == 0 and body[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in body and not violations

    tally = {}
    for line in lines:
        found = TALLY.match(line.strip())
        if found:
            counts = [int(value) for value in found.groups()[1:7]]
            tally[found[1]] = (counts[0], counts[1], counts[2:], found[8])
    return passed, log, violations, tally


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="runs of the gated SRAM clock bench")
    parser.add_argument("--simulator", required=True, help="command that builds and runs the bench, less its plusargs")
    parser.add_argument("--config", required=True, help="sign-off configuration with the bench's [[extra_bench]] entry")
    parser.add_argument("--top", default="gating_tb", help="top of the entry")
    parser.add_argument("--design", required=True, help="design file, for the clock period")
    parser.add_argument("--record-phase", required=True, type=int, choices=(0, 3),
                        help="phase in which the copy's descender reads the record banks")
    parser.add_argument("--out", required=True, help="folder of logs")
    parser.add_argument("--runs", nargs="*", default=[], help="only these runs")
    parser.add_argument("--named", help="file that receives the memories named by violations")
    arguments = parser.parse_args()

    try:
        simulator = shlex.split(arguments.simulator)
        if not simulator or not shutil.which(simulator[0]):
            raise RunError(f"no simulator in '{arguments.simulator}'")
        runs = bench_runs(arguments.config, arguments.top, arguments.design, arguments.record_phase, arguments.runs)
    except (OSError, ValueError, KeyError, StopIteration, tomllib.TOMLDecodeError, RunError) as error:
        print(f"gating: {error}")
        return 2
    os.makedirs(arguments.out, exist_ok=True)

    # Every run, with the tallies added up by memory
    failed = []
    named = []
    problems = []
    totals = {memory: [0, 0, [0, 0, 0, 0], None] for memory in MEMORIES}
    for name, plusargs in runs:
        passed, log, violations, tally = bench_run(simulator, name, plusargs, arguments.out)
        print(f"{name}: BENCH {'PASS' if passed else 'FAIL'}" + ("" if passed else f", see {log}"))
        for memory, cycle, text in violations[:4]:
            print(f"{name}: {memory} in cycle {cycle}: {text}")
        if len(violations) > 4:
            print(f"{name}: {len(violations) - 4} more violations in {log}")
        if not passed:
            failed.append(name)
        for memory, _, _ in violations:
            if memory not in named:
                named.append(memory)
        if set(tally) != set(MEMORIES):
            missing = sorted(set(MEMORIES) - set(tally), key=MEMORIES.index)
            problems.append(f"{name} has no tally of {' '.join(missing) or 'some memory'}")
        for memory, (enabled, idle, by_phase, phases) in tally.items():
            if memory not in totals:
                problems.append(f"{name} has a memory outside the table: {memory}")
                continue
            totals[memory][0] += enabled
            totals[memory][1] += idle
            totals[memory][2] = [total + count for total, count in zip(totals[memory][2], by_phase)]
            totals[memory][3] = phases

    # Each memory judged enabled and idle, and enabled in every phase of its
    # table, or the table is wider than the runs show. Failed runs stop early,
    # so their tallies are shown but not judged.
    print(f"gating: {'memory':<6} {'enabled':>8} {'idle':>8}  {'phase 0':>7} {'phase 1':>7} {'phase 2':>7} "
          f"{'phase 3':>7}  table, over {len(runs)} runs")
    for memory in MEMORIES:
        enabled, idle, by_phase, phases = totals[memory]
        table = [phase for phase in range(4) if phases and phases[3 - phase] == "1"]
        print(f"gating: {memory:<6} {enabled:>8} {idle:>8}  "
              + " ".join(f"{count:>7}" for count in by_phase) + f"  {' '.join(map(str, table))}")
        if failed:
            continue
        if enabled == 0 or idle == 0:
            problems.append(f"{memory} unchecked: {enabled} enabled and {idle} idle edges judged")
        unseen = [phase for phase in table if by_phase[phase] == 0]
        if unseen:
            problems.append(f"{memory} never enabled in phase {' '.join(map(str, unseen))} of its table")

    if arguments.named:
        with open(arguments.named, "w", encoding="utf-8") as handle:
            handle.write("".join(f"{memory}\n" for memory in named))

    for problem in problems:
        print(f"gating: {problem}")
    if failed:
        print(f"gating: FAIL, {len(failed)} of {len(runs)} runs fail"
              + (f", violations named {' '.join(named)}" if named else ""))
        return 1
    if problems:
        print("gating: FAIL, check incomplete")
        return 1
    print(f"gating: PASS, {len(runs)} runs, every macro clocked at exactly its enabled edges, "
          f"enabled only in its phases (record read in phase {arguments.record_phase})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
