#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_utilization.py
# Core utilization and SLVT share of the final layout
# ------------------------------------------------------------------------------

import argparse
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

# ==============================================================================
# Readers
# ==============================================================================


def read_lef_masters(paths):
    """Size and class of every cell and macro, and the height of every site."""
    masters = {}
    sites = {}
    for path in paths:
        text = open(path, encoding="utf-8").read()
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sites[name] = float(size.group(2))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body, re.M)
            if not size or not kind:
                raise ValueError(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    return masters, sites


def read_def(path):
    """Core box from the rows and the master of every component."""
    text = open(path, encoding="utf-8").read()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;",
                      text, re.M)
    if not rows:
        raise ValueError(f"{path}: no ROW statements")
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in rows:
        x, y = int(x), int(y)
        count_x, count_y, step_x, step_y = int(count_x), int(count_y), int(step_x), int(step_y)
        boxes.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y, site))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return units, boxes, components


# ==============================================================================
# Checks
# ==============================================================================


def main():
    parser = argparse.ArgumentParser(description="utilization and SLVT share of a placed or routed DEF")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, with the sites")
    parser.add_argument("--utilization", type=float, help="starting utilization target; without it, reported only")
    parser.add_argument("--tolerance", type=float, default=0.0, help="allowed shortfall against the target")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest share of SLVT cells")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lef_masters(arguments.lef)
        units, rows, components = read_def(arguments.layout)
    except (OSError, AttributeError, ValueError) as error:
        print(f"check_utilization: cannot read the inputs: {error}", file=sys.stderr)
        return 2
    missing = sorted({master for _, master in components} - set(masters)) + sorted({row[4] for row in rows} - set(sites))
    if missing:
        print(f"check_utilization: no LEF for {', '.join(missing[:5])}", file=sys.stderr)
        return 2

    # --------------------------------------------------------------------------
    # Core and area
    # --------------------------------------------------------------------------

    # Rows are cut around the macros, so the core is the box around all of them
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[2] for row in rows)
    y1 = max(row[3] + round(sites[row[4]] * units) for row in rows)
    core_area = (x1 - x0) * (y1 - y0) / units / units

    # Fill and decap cells take the space that is left, so they are not counted
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    flavours = {}
    for _, master in components:
        size, kind = masters[master]
        if kind == "BLOCK":
            area["macros"] += size
        elif kind == "CORE WELLTAP":
            area["taps"] += size
        elif kind == "CORE SPACER":
            area["fill"] += size
        else:
            area["cells"] += size
            found = VT_SUFFIX.search(master)
            flavour = found.group(1) if found else "other"
            flavours[flavour] = flavours.get(flavour, 0) + 1

    utilization = (area["cells"] + area["taps"] + area["macros"]) / core_area
    cells = sum(flavours.values())
    slvt_share = flavours.get("SL", 0) / cells if cells else 1.0

    if arguments.utilization is None:
        utilization_ok = True
        utilization_line = f"pass  utilization   {100 * utilization:.2f}% (reported, no target in a fixed outline)"
    else:
        floor = arguments.utilization - arguments.tolerance
        utilization_ok = utilization >= floor
        utilization_line = (f"{'pass' if utilization_ok else 'FAIL'}  utilization   {100 * utilization:.2f}% "
                            f"(starting target {100 * arguments.utilization:.0f}%, at least {100 * floor:.0f}%)")
    slvt_ok = cells > 0 and slvt_share <= arguments.max_slvt

    lines = [
        f"layout            {arguments.layout}",
        f"core              {(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um, {core_area:.1f} um2",
        f"cells             {area['cells']:.1f} um2",
        f"taps              {area['taps']:.1f} um2",
        f"macros            {area['macros']:.1f} um2",
        f"fill and decap    {area['fill']:.1f} um2, not counted",
        utilization_line,
        f"{'pass' if slvt_ok else 'FAIL'}  SLVT share    {100 * slvt_share:.2f}% of {cells} cells (at most {100 * arguments.max_slvt:.0f}%), "
        + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())),
        f"FIGURE utilization_pct {100 * utilization:.2f}",
        f"FIGURE slvt_share_pct {100 * slvt_share:.2f}",
    ]
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.report:
        open(arguments.report, "w", encoding="utf-8").write(report)
    if not (utilization_ok and slvt_ok):
        print("check_utilization: FAIL", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
