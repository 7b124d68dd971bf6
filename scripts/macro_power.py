#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# macro_power.py
# Each SRAM group's Liberty power and enabled share from a sign-off run
# ------------------------------------------------------------------------------
"""Reads sign-off's instance power report (power/instances.tsv) and its
activity (activity/activity.tcl) in a sign-off output folder, and prints the
internal and total Liberty power of each group of macros, the enabled share of
each group (the transitions of its gate's output against those of clk), the
macros' sum and the rest of the block (logic and clock tree). A layout whose
macros have no gate of their own gets no share.

    python3 scripts/macro_power.py build/1g_lp/signoff/price_index_1g_lp
"""

import argparse
import csv
import re
import sys
from pathlib import Path

GROUPS = [("RB", r"u_rb_mem"), ("RP", r"u_rp_mem"), ("MB", r"u_mb_mem"),
          ("MP0 to MP3", r"g_mp\[\d\]\.u_mp_mem"), ("LB", r"u_lb_mem"),
          ("REC0 to REC15", r"g_rec\[\d+\]\.u_rec_mem")]


def read_activity(path):
    """Transition rate of each net or pin of the activity file, by name."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = path.read_text(encoding="utf-8").splitlines()
    # The file ends with the loop that applies the table, which is not data
    body = [line for line in lines if line.startswith("set ")]
    rest = [line for line in lines if not line.startswith("set ")]
    if len(rest) != 6 or not rest[0].startswith("foreach {objects setter}"):
        raise SystemExit(f"macro power: {path} does not end as expected ({len(rest)} other lines)")
    for line in body:
        match = pattern.match(line)
        if not match:
            raise SystemExit(f"macro power: unparsed activity line: {line[:80]}")
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=Path, help="sign-off output folder")
    arguments = parser.parse_args()
    instances = arguments.run / "power" / "instances.tsv"
    activity = arguments.run / "activity" / "activity.tcl"
    for path in (instances, activity):
        if not path.is_file():
            sys.exit(f"macro power: {path} is missing")
    rates = read_activity(activity)
    if "clk" not in rates or rates["clk"] <= 0:
        sys.exit("macro power: no activity of clk")
    with instances.open(encoding="utf-8") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"macro power: {instances} holds no instance")
    block = sum(float(row["total_w"]) for row in rows)
    print(f"# Macro power of {arguments.run}, written by scripts/macro_power.py")
    print(f"{'group':<15} {'count':>5} {'share':>15} {'internal_mW':>12} {'total_mW':>10}")
    all_internal = all_total = 0.0
    count = 0
    for name, pattern in GROUPS:
        macros = [row for row in rows if re.fullmatch(pattern + r"\.u_macro", row["instance"])]
        if not macros:
            sys.exit(f"macro power: no macro of group {name}")
        shares = []
        for row in macros:
            gate = row["instance"][: -len("u_macro")] + "u_clock_gate.u_cell.GCLK"
            if gate in rates:
                shares.append(rates[gate] / rates["clk"])
        internal = sum(float(row["internal_w"]) for row in macros) * 1e3
        total = sum(float(row["total_w"]) for row in macros) * 1e3
        if not shares:
            share = "no gate"
        elif len(shares) != len(macros):
            sys.exit(f"macro power: only {len(shares)} of {len(macros)} macros of {name} have a gate")
        elif len(shares) == 1:
            share = f"{shares[0]:.1%}"
        else:
            share = f"{min(shares):.1%} to {max(shares):.1%}"
        print(f"{name:<15} {len(macros):>5} {share:>15} {internal:>12.3f} {total:>10.3f}")
        all_internal += internal
        all_total += total
        count += len(macros)
    print(f"{'all macros':<15} {count:>5} {'':>15} {all_internal:>12.3f} {all_total:>10.3f}")
    print(f"{'logic and tree':<15} {'':>5} {'':>15} {'':>12} {block * 1e3 - all_total:>10.3f}")
    print(f"{'instances':<15} {'':>5} {'':>15} {'':>12} {block * 1e3:>10.3f}")


if __name__ == "__main__":
    main()
