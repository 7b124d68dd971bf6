# ------------------------------------------------------------------------------
# drc_windows.py
# Windows that sampled sign-off DRC runs read
# ------------------------------------------------------------------------------
"""Run with KLayout's Python module:
    python3 scripts/drc_windows.py --die W H list RUN LIST
    python3 scripts/drc_windows.py --die W H union --report REPORT LIST...

The sign-off DRC prints how many windows of the die it read but not which.
The output folder RUN of one run holds one clipped GDS a window in drc/, and
'list' writes the column and row of each of them to LIST, so that the clips
can be removed. A window's place is taken from the shapes of the layers that
the clip cuts on both axes, on the die's grid of about 10 um. 'union' joins
the lists of several runs."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
commands = parser.add_subparsers(dest="command", required=True)
listing = commands.add_parser("list")
listing.add_argument("run")
listing.add_argument("list")
joining = commands.add_parser("union")
joining.add_argument("--report", required=True)
joining.add_argument("lists", nargs="+")
args = parser.parse_args()

columns = math.ceil(args.die[0] / args.window)
rows = math.ceil(args.die[1] / args.window)
width = args.die[0] / columns
height = args.die[1] / rows


def window_of(path):
    # Straps and rows that cross the whole die are not cut on one axis; the
    # widest extent that is still near a window's size gives its place
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    across = []
    upright = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() <= 1.5 * width:
            across.append((box.width(), (box.left + box.right) / 2))
        if box.height() <= 1.5 * height:
            upright.append((box.height(), (box.bottom + box.top) / 2))
    if not across or not upright:
        sys.exit(f"drc_windows: no clipped layer in {path}")
    return int(max(across)[1] // width), int(max(upright)[1] // height)


# ==============================================================================
# Windows of one run
# ==============================================================================

if args.command == "list":
    clips = glob.glob(os.path.join(args.run, "drc", "window*.gds"))
    if not clips:
        sys.exit(f"drc_windows: no window clips in {args.run}/drc")
    read = {window_of(path) for path in clips}
    if len(read) != len(clips):
        sys.exit(f"drc_windows: {len(clips)} clips in {args.run} map to {len(read)} windows")
    with open(args.list, "w") as handle:
        handle.write(f"# {os.path.basename(args.run.rstrip('/'))}\n")
        for column, row in sorted(read, key=lambda cell: (cell[1], cell[0])):
            handle.write(f"{column} {row}\n")
    print(f"drc_windows: {len(read)} windows of {args.run} in {args.list}")
    sys.exit(0)

# ==============================================================================
# Union of several runs
# ==============================================================================

lines = []
union = set()
for path in args.lists:
    with open(path) as handle:
        text = handle.read().splitlines()
    if not text or not text[0].startswith("# "):
        sys.exit(f"drc_windows: {path} is no window list")
    read = set()
    for line in text[1:]:
        fields = line.split()
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            sys.exit(f"drc_windows: unread line of {path}: {line}")
        read.add((int(fields[0]), int(fields[1])))
    new = read - union
    union |= read
    lines.append(f"run {text[0][2:]}: {len(read)} windows, {len(new)} new, union {len(union)} of {columns * rows}")

lines.append(f"grid {columns} x {rows} windows of {width:.3f} x {height:.3f} um, column and row from the south-west")
lines.append("map, north row first: # read, . never read")
for row in reversed(range(rows)):
    lines.append("  " + "".join("#" if (column, row) in union else "." for column in range(columns)))
missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in union]
lines.append(f"never read {len(missing)}: " + " ".join(f"{column},{row}" for column, row in missing))

with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
