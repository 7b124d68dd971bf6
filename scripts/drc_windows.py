# ------------------------------------------------------------------------------
# drc_windows.py
# Windows that sampled sign-off DRC runs read
# ------------------------------------------------------------------------------
"""Run with KLayout's Python module:
    python3 scripts/drc_windows.py --die W H list --lists DIR RUN...
    python3 scripts/drc_windows.py --die W H union --report REPORT LIST...

The sign-off DRC prints how many windows of the die it read but not which.
The output folder RUN of one run holds in drc/ one clip of the layout and one
marker file a window, both in the layout's own coordinates, but neither names
the window or its box. 'list' places each window on the die's grid in two
ways: by the routing shapes of its clip, all of which touch the window grown
by a margin of 0.6 um (the clip also holds whole cells, whose shapes may lie
further out), and by its markers, all of which lie within the window grown by
1 um (markers of the stock rules stand in every window). A window that is
placed on no cell of the grid or on more than one, two ways that disagree,
two windows of one run on one cell, or an unread marker stop it. Where the
clips were removed after an earlier listing, the markers alone place them.
It writes the columns and rows of a run to DIR/<run>.txt. 'union' joins the lists of several runs."""

import argparse
import glob
import json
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
listing.add_argument("--lists", required=True, help="folder of the window lists")
listing.add_argument("--margin", type=float, default=0.6, help="margin of a clip around its window in um")
listing.add_argument("--reach", type=float, default=1.0, help="reach of a marker beyond its window in um")
listing.add_argument("--slack", type=float, default=0.01, help="rounding allowed on the margin in um")
listing.add_argument("runs", nargs="+")
joining = commands.add_parser("union")
joining.add_argument("--report", required=True)
joining.add_argument("lists", nargs="+")
args = parser.parse_args()

columns = math.ceil(args.die[0] / args.window)
rows = math.ceil(args.die[1] / args.window)
width = args.die[0] / columns
height = args.die[1] / rows

# Metal 2 and above with their vias: the cells' own shapes may lie outside the
# window, since a clip holds whole cells
ROUTING = (20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70)

# ==============================================================================
# Windows of runs
# ==============================================================================


def span(low, high, size, count, margin):
    # Columns or rows whose window, grown by the margin, starts at or below low
    # and ends at or above high
    return [index for index in range(count)
            if index * size - margin <= low + args.slack and (index + 1) * size + margin >= high - args.slack]


def window_of(path):
    # Every routing shape touches the window grown by the margin: its high
    # edge lies above the window's low edge, and its low edge below the high
    clip = db.Layout()
    clip.read(path)
    top = clip.top_cell()
    if clip.cells() != 1:
        sys.exit(f"drc_windows: {path} is not flat")
    lowest_right = lowest_top = math.inf
    highest_left = highest_bottom = -math.inf
    for index in clip.layer_indexes():
        if clip.get_info(index).layer not in ROUTING:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            lowest_right = min(lowest_right, box.right)
            highest_left = max(highest_left, box.left)
            lowest_top = min(lowest_top, box.top)
            highest_bottom = max(highest_bottom, box.bottom)
    if lowest_right == math.inf:
        sys.exit(f"drc_windows: no routing shape in {path}")
    return only(path, "routing shapes", [(column, row)
                for column in span(lowest_right, highest_left, width, columns, args.margin)
                for row in span(lowest_top, highest_bottom, height, rows, args.margin)])


MARKER = re.compile(r"^\s*<value>(polygon|edge|edge-pair): (\([-0-9.,;]+\)(/\([-0-9.,;]+\))?)</value>\s*$")


def window_of_markers(path):
    # Every point of every marker lies within the window grown by the reach
    xs = []
    ys = []
    with open(path) as handle:
        for line in handle:
            if "<value>" not in line:
                continue
            found = MARKER.match(line)
            if not found:
                sys.exit(f"drc_windows: unread marker in {path}: {line.strip()}")
            for point in re.findall(r"[-0-9.]+,[-0-9.]+", found.group(2)):
                x, y = point.split(",")
                xs.append(float(x))
                ys.append(float(y))
    if not xs:
        sys.exit(f"drc_windows: no marker in {path}")
    return only(path, "markers", [(column, row)
                for column in span(min(xs), max(xs), width, columns, args.reach)
                for row in span(min(ys), max(ys), height, rows, args.reach)])


def only(path, what, found):
    if len(found) != 1:
        sys.exit(f"drc_windows: the {what} of {path} place it on {len(found)} windows: "
                 + " ".join(f"{column},{row}" for column, row in found))
    return found[0]


def outcome(run):
    # The run's verdict on drc and its markers, as its report gives them
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        sys.exit(f"drc_windows: no report.json in {run}")
    with open(path) as handle:
        report = json.load(handle)
    try:
        check = report["checks"]["drc"]
        judged = check["figures"]["drc_violations"]["value"]
        stock = check["figures"]["drc_stock_markers"]["value"]
        return f"drc {check['status']}, {judged} judged markers, {stock:,} stock markers not judged"
    except (KeyError, TypeError):
        sys.exit(f"drc_windows: {path} has no drc verdict or markers")


if args.command == "list":
    os.makedirs(args.lists, exist_ok=True)
    for run in args.runs:
        name = os.path.basename(run.rstrip("/"))
        markers = glob.glob(os.path.join(run, "drc", "window*.lyrdb"))
        if not markers:
            sys.exit(f"drc_windows: no marker files in {run}/drc")
        read = {}
        clips = 0
        for path in markers:
            window = window_of_markers(path)
            clip = path[:-len(".lyrdb")] + ".gds"
            if os.path.exists(clip):
                clips += 1
                if window_of(clip) != window:
                    sys.exit(f"drc_windows: {clip} lies on window {window_of(clip)} and its markers on {window}")
            if window in read:
                sys.exit(f"drc_windows: {path} and {read[window]} lie on one window {window}")
            read[window] = path
        with open(os.path.join(args.lists, name + ".txt"), "w") as handle:
            handle.write(f"# {name}\n# {outcome(run)}\n")
            for column, row in sorted(read, key=lambda cell: (cell[1], cell[0])):
                handle.write(f"{column} {row}\n")
        print(f"drc_windows: {name}: {len(read)} windows, {clips} placed by clip and markers, "
              f"{len(read) - clips} by markers alone")
    sys.exit(0)

# ==============================================================================
# Union of several runs
# ==============================================================================

lines = [f"Generated by scripts/drc_windows.py union from {len(args.lists)} window lists",
         "windows as column,row from the south-west"]
union = set()
for path in args.lists:
    with open(path) as handle:
        text = handle.read().splitlines()
    if len(text) < 2 or not text[0].startswith("# ") or not text[1].startswith("# drc "):
        sys.exit(f"drc_windows: {path} is no window list")
    read = set()
    for line in text[2:]:
        fields = line.split()
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            sys.exit(f"drc_windows: unread line of {path}: {line}")
        read.add((int(fields[0]), int(fields[1])))
    new = read - union
    union |= read
    lines.append(f"run {text[0][2:]}: {text[1][2:]}; {len(read)} windows, {len(new)} new, "
                 f"union {len(union)} of {columns * rows}")
    lines.append("  read: " + " ".join(f"{column},{row}" for column, row in sorted(read)))
    lines.append("  new: " + " ".join(f"{column},{row}" for column, row in sorted(new)))

lines.append(f"grid {columns} x {rows} windows of {width:.3f} x {height:.3f} um, column and row from the south-west")
lines.append("map, north row first: # read, . never read")
for row in reversed(range(rows)):
    lines.append("  " + "".join("#" if (column, row) in union else "." for column in range(columns)))
missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in union]
lines.append(f"never read {len(missing)}: " + " ".join(f"{column},{row}" for column, row in missing))

with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith("  read: ")))
