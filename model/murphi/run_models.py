#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_models.py
# Builds and runs the Murphi models and their fault variants
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent

# =============================================================================
# Runs
# =============================================================================

# Each run is a model with some constants changed. A passing run must find no
# error. A fault variant must fail, and with the message given, so that a
# variant failing for another reason is caught too. Fault variants run on one
# thread, because the first counterexample that several threads find can
# differ from run to run.

RECORDS = {"ROOTS": 1, "SEQUENCES": 2}

RUNS = [
    # name                       model       constants                                   expected failure
    ("messages",                 "messages", {},                                         None),
    ("messages_no_r2_3",         "messages", {"FIX_R2_3": 0},                            "status read: free mid nodes differ from the contents"),
    ("messages_no_r2_4",         "messages", {"FIX_R2_4": 0},                            "packet not expected in this state"),

    ("pipeline",                 "pipeline", {},                                         None),
    ("pipeline_records",         "pipeline", RECORDS,                                    None),
    ("pipeline_no_leaf_flag",    "pipeline", {**RECORDS, "FIX_NEW_LEAF": 0},             None),

    ("pipeline_no_dr1",          "pipeline", {"FIX_DR1": 0},                             "top of book differs from the reference"),
    ("pipeline_no_dr2",          "pipeline", {"FIX_DR2": 0},                             "root hit through an RP field that holds no live node"),
    ("pipeline_no_dr3_bank",     "pipeline", {**RECORDS, "FIX_DR3_BANK": 0},             "walker reads a record that differs from the reference"),
    ("pipeline_no_dr3_slot",     "pipeline", {**RECORDS, "FIX_DR3_SLOT": 0},             "walker reads a record that differs from the reference"),
    ("pipeline_no_dr4",          "pipeline", {"FIX_DR4": 0},                             "pool reject differs from the interface rule"),
    ("pipeline_no_new_mid",      "pipeline", {"FIX_NEW_MID": 0},                         "mid bit undefined at the mid hit"),
    ("pipeline_no_book_valid",   "pipeline", {"FIX_BOOK_VALID": 0},                      "root bit undefined at the root hit"),
    ("pipeline_no_leaf_forward", "pipeline", {"FIX_NEW_LEAF": 0, "FIX_LB_WHOLE": 0},    "leaf bitmap bit undefined when its emptiness is taken"),

    ("pipeline_one_bank",        "pipeline", {**RECORDS, "RECORD_READ": 12},             None),
    ("pipeline_one_bank_late",   "pipeline", {**RECORDS, "RECORD_READ": 13},             "record banks read and written in one cycle"),
]

TIME_LIMIT = 300
CC = ["cc", "-std=c11", "-O2", "-mcx16"]


# =============================================================================
# Steps
# =============================================================================

def configure(source, constants):
    text = source.read_text()
    for name, value in constants.items():
        pattern = re.compile(r"^(\s*" + name + r"\s*:\s*)\d+;", re.MULTILINE)
        text, count = pattern.subn(r"\g<1>" + str(value) + ";", text)
        if count != 1:
            raise RuntimeError(f"constant {name} found {count} times in {source.name}")
    return text


def run_one(name, model, constants, expected, build, threads):
    if expected is not None:
        threads = 1
    model_file = build / f"{name}.m"
    model_file.write_text(configure(HERE / f"{model}.m", constants))

    log = build / f"{name}.log"
    steps = [
        ["rumur", "--threads", str(threads), "--colour", "off",
         "--output", str(build / f"{name}.c"), str(model_file)],
        CC + [str(build / f"{name}.c"), "-lpthread", "-o", str(build / name)],
    ]
    for step in steps:
        result = subprocess.run(step, capture_output=True, text=True)
        if result.returncode != 0:
            log.write_text(result.stdout + result.stderr)
            return "BUILD FAILED", None, None

    start = time.monotonic()
    try:
        result = subprocess.run([str(build / name)], capture_output=True, text=True,
                                timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return f"TIME-OUT after {TIME_LIMIT} s", None, TIME_LIMIT
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    log.write_text(output)

    explored = re.search(r"(\d+) states, (\d+) rules fired", output)
    states = int(explored.group(1)) if explored else None
    passed = result.returncode == 0 and "No error found" in output

    if expected is None:
        verdict = "pass" if passed else "UNEXPECTED FAILURE"
    elif passed:
        verdict = "UNEXPECTED PASS"
    elif expected in output:
        verdict = "fails as expected"
    else:
        verdict = "FAILS FOR ANOTHER REASON"
    return verdict, states, seconds


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=[])
    args = parser.parse_args()

    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            print(f"model: {tool} not found", file=sys.stderr)
            return 1

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    runs = [run for run in RUNS if not args.only or run[0] in args.only]
    unknown = set(args.only) - {run[0] for run in RUNS}
    if unknown:
        print(f"model: unknown runs {sorted(unknown)}", file=sys.stderr)
        return 1

    failures = 0
    print(f"{'run':26}  {'result':26}  {'states':>9}  {'seconds':>7}")
    for name, model, constants, expected in runs:
        verdict, states, seconds = run_one(name, model, constants, expected, build,
                                           args.threads)
        ok = verdict in ("pass", "fails as expected")
        failures += 0 if ok else 1
        states_text = "" if states is None else str(states)
        seconds_text = "" if seconds is None else f"{seconds:.0f}"
        print(f"{name:26}  {verdict:26}  {states_text:>9}  {seconds_text:>7}", flush=True)

    print(f"{len(runs) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
