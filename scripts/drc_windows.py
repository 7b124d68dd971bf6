# ------------------------------------------------------------------------------
# drc_windows.py
# Windows that sampled sign-off DRC runs read
# ------------------------------------------------------------------------------
"""Run with KLayout's Python module:
    python3 scripts/drc_windows.py --die W H list --lists DIR RUN...
    python3 scripts/drc_windows.py --die W H union --report REPORT [--targets TARGETS] LIST_OR_REPORT...
    python3 scripts/drc_windows.py --die W H nets --def DEF --lef LEF --nets NETS --report TARGETS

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
It writes the columns and rows of a run to DIR/<run>.txt. 'union' joins the lists of several runs,
and the runs of earlier union reports given in their place.

'nets' gives the windows that the wiring of some nets crosses in a DEF: every
wire, via and patch of each net, the wires with the width and end extension
of their layer in the technology LEF. A window counts when the shape overlaps
it. With these windows as --targets, 'union' also says which of them each run
read, and fails when one was never read."""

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
joining.add_argument("--targets", help="windows that every run together must read, from 'nets'")
joining.add_argument("lists", nargs="+")
crossing = commands.add_parser("nets")
crossing.add_argument("--def", dest="layout", required=True)
crossing.add_argument("--lef", required=True, help="technology LEF with the routing widths and the vias")
crossing.add_argument("--nets", required=True, help="net list, one a line, '#' comments")
crossing.add_argument("--report", required=True)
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


# An edge pair is written with '/' between its edges, or '|' where the pair is
# symmetric
MARKER = re.compile(r"^\s*<value>(polygon|edge|edge-pair): (\([-0-9.,;]+\)([/|]\([-0-9.,;]+\))?)</value>\s*$")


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
# Windows that nets cross
# ==============================================================================


def crossed(box):
    # Windows that share area with the box, in um
    left, bottom, right, top = box
    return [(column, row)
            for column in range(columns) if column * width < right and (column + 1) * width > left
            for row in range(rows) if row * height < top and (row + 1) * height > bottom]


def plain(name):
    return name.replace("\\", "")


# Corner maps of the DEF orientations
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
         "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
         "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def turned(box, orientation):
    x1, y1 = TURNS[orientation](box[0], box[1])
    x2, y2 = TURNS[orientation](box[2], box[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_lef(path, units):
    # Routing layers with their width and end extension, and the fixed vias
    # with their shapes, all in DEF units
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    layers = {}
    for found in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = found.groups()
        if name in layers or not re.search(r"\bTYPE\s+ROUTING\s*;", body):
            continue
        wide = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        if not wide:
            sys.exit(f"drc_windows: routing layer {name} of {path} has no width")
        wire = round(float(wide.group(1)) * units)
        extension = re.search(r"^\s*WIREEXTENSION\s+([0-9.]+)\s*;", body, re.M)
        layers[name] = (wire, round(float(extension.group(1)) * units) if extension else wire / 2)
    vias = {}
    for found in re.finditer(r"^\s*VIA\s+(\S+)[^\n;]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = found.groups()
        if name in vias:
            continue
        shapes = []
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and layer:
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                values = [round(float(word) * units) for word in numbers]
                xs = values[0::2]
                ys = values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif words[0] not in ("RESISTANCE", "PROPERTY"):
                # A generated via of the LEF; it fails only where a net uses it
                shapes = None
                break
        vias[name] = shapes
    return layers, vias


def def_via(words, path):
    # Shapes of one via of the DEF's VIAS section, fixed or generated by a rule
    shapes = []
    rule = {}
    index = 2
    while index < len(words) - 1:
        if words[index] != "+":
            sys.exit(f"drc_windows: unread via {words[1]} in {path}")
        key = words[index + 1]
        index += 2
        end = index
        while end < len(words) - 1 and words[end] != "+":
            end += 1
        values = words[index:end]
        index = end
        if key in ("RECT", "POLYGON"):
            numbers = [int(word) for word in values[1:] if word.lstrip("-").isdigit()]
            xs = numbers[0::2]
            ys = numbers[1::2]
            shapes.append((values[0], (min(xs), min(ys), max(xs), max(ys))))
        elif key == "MASK":
            continue
        else:
            rule[key] = values
    if not rule:
        return shapes
    try:
        cut_x, cut_y = map(int, rule["CUTSIZE"])
        bottom, cut, top = rule["LAYERS"]
        space_x, space_y = map(int, rule["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = map(int, rule["ENCLOSURE"])
        row_count, column_count = map(int, rule.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = map(int, rule.get("ORIGIN", ["0", "0"]))
        offsets = list(map(int, rule.get("OFFSET", ["0", "0", "0", "0"])))
    except (KeyError, ValueError):
        sys.exit(f"drc_windows: unread via rule of {words[1]} in {path}")
    if set(rule) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"}:
        sys.exit(f"drc_windows: unread via rule of {words[1]} in {path}")
    half_x = (column_count * cut_x + (column_count - 1) * space_x) / 2
    half_y = (row_count * cut_y + (row_count - 1) * space_y) / 2
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                    (cut, 0, 0, 0, 0),
                                                    (top, top_x, top_y, offsets[2], offsets[3])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        shapes.append((layer, (x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)))
    return shapes


def read_def(path, wanted):
    # Units, VIAS and the statements of the wanted nets, in one pass
    units = None
    vias = {}
    nets = {}
    section = None
    statement = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("VIAS", "NETS"):
                    section = words[0]
                continue
            if statement is None:
                if words[0] == "END":
                    section = None
                    continue
                if words[0] != "-":
                    sys.exit(f"drc_windows: unread line in {section} of {path}: {line.strip()}")
                statement = []
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "VIAS":
                vias[statement[1]] = def_via(statement, path)
            elif plain(statement[1]) in wanted:
                nets[plain(statement[1])] = statement
            statement = None
    if units is None:
        sys.exit(f"drc_windows: no UNITS in {path}")
    return units, vias, nets


def wiring(name, words, layers, vias, path):
    # Every wire, via and patch of one net, as (kind, layer, box) in DEF units
    paths = []
    index = 2
    while index < len(words) - 1:
        if words[index] == "(":
            index = words.index(")", index) + 1
            continue
        if words[index] != "+":
            sys.exit(f"drc_windows: net {name} of {path}: '{words[index]}' where an option was expected")
        key = words[index + 1]
        end = index + 2
        while end < len(words) - 1 and not (words[end] == "+" and words[end + 1] not in ("MASK", "STYLE", "SHAPE")):
            end += 1
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            current = []
            for word in words[index + 2:end]:
                if word == "NEW":
                    paths.append(current)
                    current = []
                else:
                    current.append(word)
            paths.append(current)
        elif key in ("NONDEFAULTRULE", "SHIELDNET", "SUBNET", "VPIN"):
            sys.exit(f"drc_windows: net {name} of {path} has {key}, which this script does not read")
        index = end

    shapes = []
    for words in paths:
        layer = words[0]
        if layer not in layers:
            sys.exit(f"drc_windows: net {name} of {path}: no routing layer {layer} in the LEF")
        last = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                    sys.exit(f"drc_windows: net {name} of {path}: unread point ( {' '.join(values)} )")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                wire, extension = layers[layer]
                point = (x, y, int(values[2]) if len(values) == 3 else extension)
                if last is not None and words[index - 1] == ")":
                    if x != last[0] and y != last[1]:
                        sys.exit(f"drc_windows: net {name} of {path}: diagonal wire at ( {x} {y} )")
                    start, stop = sorted((last, point))
                    if x == last[0]:
                        box = (x - wire / 2, start[1] - start[2], x + wire / 2, stop[1] + stop[2])
                    else:
                        box = (start[0] - start[2], y - wire / 2, stop[0] + stop[2], y + wire / 2)
                    shapes.append(("wire", layer, box))
                last = point
                index = close + 1
            elif word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                last = (last[0] if values[0] == "*" else int(values[0]),
                        last[1] if values[1] == "*" else int(values[1]), layers[layer][1])
                index = close + 1
            elif word == "RECT" and last is not None:
                dx1, dy1, dx2, dy2 = map(int, words[index + 2:index + 6])
                shapes.append(("patch", layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index += 7
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word in vias:
                via = vias.get(word)
                if via is None:
                    sys.exit(f"drc_windows: net {name} of {path}: via {word} has no fixed shapes")
                orientation = "N"
                if index + 1 < len(words) and words[index + 1] in TURNS:
                    orientation = words[index + 1]
                    index += 1
                for via_layer, box in via:
                    box = turned(box, orientation)
                    shapes.append(("via", via_layer, (last[0] + box[0], last[1] + box[1],
                                                     last[0] + box[2], last[1] + box[3])))
                metals = [via_layer for via_layer, _ in via if via_layer in layers and via_layer != layer]
                if len(metals) != 1 or layer not in [via_layer for via_layer, _ in via]:
                    sys.exit(f"drc_windows: net {name} of {path}: via {word} does not join {layer} to one other layer")
                layer = metals[0]
                index += 1
            else:
                sys.exit(f"drc_windows: net {name} of {path}: unread word '{word}'")
    return shapes


if args.command == "nets":
    with open(args.nets) as handle:
        wanted = [plain(line.split("#")[0].strip()) for line in handle]
    wanted = [name for name in wanted if name]
    if not wanted:
        sys.exit(f"drc_windows: no net in {args.nets}")
    units, def_vias, statements = read_def(args.layout, set(wanted))
    layers, lef_vias = read_lef(args.lef, units)
    vias = {**lef_vias, **def_vias}
    missing = [name for name in wanted if name not in statements]
    if missing:
        sys.exit(f"drc_windows: nets not in {args.layout}: {' '.join(missing)}")

    windows = {}
    bare = []
    for name in wanted:
        shapes = wiring(name, statements[name], layers, vias, args.layout)
        if not shapes:
            bare.append(name)
            print(f"drc_windows: {name}: no wiring")
            continue
        found = set()
        for _, _, box in shapes:
            found.update(crossed(tuple(value / units for value in box)))
        for window in found:
            windows.setdefault(window, []).append(name)
        counts = {kind: sum(1 for shape in shapes if shape[0] == kind) for kind in ("wire", "via", "patch")}
        print(f"drc_windows: {name}: {counts['wire']} wires, {counts['via']} via shapes, {counts['patch']} patches on "
              + " ".join(f"{column},{row}" for column, row in sorted(found)))
    if not windows:
        sys.exit(f"drc_windows: no net of {args.nets} has wiring in {args.layout}")

    with open(args.report, "w") as handle:
        handle.write(f"# Generated by scripts/drc_windows.py nets from {args.layout} and {args.nets}\n")
        handle.write(f"# windows that the wiring of {len(wanted) - len(bare)} of {len(wanted)} nets crosses\n")
        handle.write(f"# nets without wiring: {' '.join(bare) if bare else 'none'}\n")
        handle.write("# column and row from the south-west, nets\n")
        for column, row in sorted(windows, key=lambda cell: (cell[1], cell[0])):
            handle.write(f"{column} {row} {' '.join(windows[(column, row)])}\n")
    print(f"drc_windows: {len(windows)} windows: "
          + " ".join(f"{column},{row}" for column, row in sorted(windows)))
    sys.exit(0)

# ==============================================================================
# Union of several runs
# ==============================================================================

def named(windows):
    return " ".join(f"{column},{row}" for column, row in sorted(windows))


lines = [f"Generated by scripts/drc_windows.py union from {len(args.lists)} window lists or earlier reports",
         "windows as column,row from the south-west"]

# Windows that the runs must read together
targets = {}
if args.targets:
    with open(args.targets) as handle:
        text = handle.read().splitlines()
    if len(text) < 3 or not text[0].startswith("# Generated by scripts/drc_windows.py nets"):
        sys.exit(f"drc_windows: {args.targets} is no list of the windows of nets")
    for line in text[3:]:
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f"drc_windows: unread line of {args.targets}: {line}")
        targets[(int(fields[0]), int(fields[1]))] = fields[2:]
    if not targets:
        sys.exit(f"drc_windows: no window in {args.targets}")
    lines.append(f"targets: {len(targets)} {text[1][2:]}, {text[0].split(' nets ', 1)[1]}")
    lines.append(f"  {text[2][2:]}")
    for window in sorted(targets):
        lines.append(f"  {window[0]},{window[1]}: {' '.join(targets[window])}")

def windows_of(words, path):
    read = set()
    for word in words:
        fields = word.split(",")
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            sys.exit(f"drc_windows: unread window {word} in {path}")
        read.add((int(fields[0]), int(fields[1])))
    return read


def runs_of(path):
    # A window list of one run, or an earlier union report with every run's
    # verdict and windows
    with open(path) as handle:
        text = handle.read().splitlines()
    if text and text[0].startswith("Generated by scripts/drc_windows.py union"):
        found = []
        for number, line in enumerate(text):
            if not line.startswith("run "):
                continue
            name, _, rest = line[4:].partition(": ")
            verdict = rest.split("; ")[0]
            following = text[number + 1] if number + 1 < len(text) else ""
            if not verdict.startswith("drc ") or not following.startswith("  read: "):
                sys.exit(f"drc_windows: unread run line of {path}: {line}")
            found.append((name, verdict, windows_of(following.split()[1:], path)))
        if not found:
            sys.exit(f"drc_windows: no run in {path}")
        return found
    if len(text) < 2 or not text[0].startswith("# ") or not text[1].startswith("# drc "):
        sys.exit(f"drc_windows: {path} is no window list")
    read = set()
    for line in text[2:]:
        fields = line.split()
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            sys.exit(f"drc_windows: unread line of {path}: {line}")
        read.add((int(fields[0]), int(fields[1])))
    return [(text[0][2:], text[1][2:], read)]


union = set()
for name, verdict, read in [run for path in args.lists for run in runs_of(path)]:
    new = read - union
    union |= read
    summary = (f"run {name}: {verdict}; {len(read)} windows, {len(new)} new, "
               f"union {len(union)} of {columns * rows}")
    if targets:
        summary += f"; targets {len(read & set(targets))}, union {len(union & set(targets))} of {len(targets)}"
    lines.append(summary)
    lines.append("  read: " + named(read))
    lines.append("  new: " + named(new))
    if targets:
        lines.append("  targets read: " + named(read & set(targets)))

lines.append(f"grid {columns} x {rows} windows of {width:.3f} x {height:.3f} um, column and row from the south-west")
if targets:
    lines.append("map, north row first: # read, . never read, X target read, o target never read")
else:
    lines.append("map, north row first: # read, . never read")
for row in reversed(range(rows)):
    lines.append("  " + "".join(("X" if (column, row) in union else "o") if (column, row) in targets
                                else "#" if (column, row) in union else "."
                                for column in range(columns)))
missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in union]
lines.append(f"never read {len(missing)}: " + " ".join(f"{column},{row}" for column, row in missing))
unread = set(targets) - union
if targets:
    lines.append(f"targets read {len(targets) - len(unread)} of {len(targets)}: " + named(set(targets) & union))
    lines.append(f"targets never read {len(unread)}: " + named(unread))

with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith("  read: ")))
if unread:
    sys.exit(f"drc_windows: {len(unread)} target windows never read: {named(unread)}")
