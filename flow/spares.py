# ------------------------------------------------------------------------------
# spares.py
# Spare cell clusters in the logic areas
# ------------------------------------------------------------------------------
"""Run as: openroad -python flow/spares.py, with flow/settings.mk exported."""

import os
import sys

import odb
from session import open_design, units

env = os.environ
flow_dir = env["FLOW_DIR"]
report_dir = os.path.join(flow_dir, "reports")
os.makedirs(report_dir, exist_ok=True)


def fail(message):
    print(f"spares: {message}", file=sys.stderr)
    sys.exit(1)


# ==============================================================================
# Placed design
# ==============================================================================

tech, design = open_design()
design.readDef(os.path.join(flow_dir, "6_place.def"))
block = design.getBlock()
db = tech.getDB()
um, to_dbu = units(block)


core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = (um(value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
halo = float(env["FP_MACRO_HALO"])
pitch = float(env["SPARE_PITCH"])
two_lines_over = float(env["SPARE_TWO_LINES_OVER"])
smallest = float(env["SPARE_SMALLEST_AREA"])

macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
if not macros:
    fail("no macros in the placed design")

# ==============================================================================
# Logic areas
# ==============================================================================

# A column is a set of macros that overlap in x and together span most of the
# core's height; a macro that spans less stands inside a channel.
columns = []
for box in sorted(macros):
    if columns and box[0] < columns[-1]["x1"]:
        column = columns[-1]
        column["x1"] = max(column["x1"], box[2])
        column["boxes"].append(box)
    else:
        columns.append({"x0": box[0], "x1": box[2], "boxes": [box]})
core_height = core_y1 - core_y0
columns = [column for column in columns
           if sum(box[3] - box[1] for box in column["boxes"]) > core_height / 2]

# Channels and bands: the free x ranges between columns, full height
areas = []
edges = [core_x0] + [value for column in columns for value in (column["x0"], column["x1"])] + [core_x1]
for index in range(0, len(edges), 2):
    x0, x1 = edges[index], edges[index + 1]
    if x1 - x0 >= smallest:
        areas.append(["channel", x0, core_y0, x1, core_y1])


def free_spans(low, high, blocked):
    spans = []
    here = low
    for start, end in sorted(blocked):
        if start > here:
            spans.append((here, start))
        here = max(here, end)
    if high > here:
        spans.append((here, high))
    return spans


# Open areas within a column: cut the column at every macro edge, and keep the
# y ranges that no macro of that slice covers
openings = []
for column in columns:
    cuts = sorted({column["x0"], column["x1"]} | {value for box in column["boxes"] for value in (box[0], box[2])})
    for x0, x1 in zip(cuts, cuts[1:]):
        blocked = [(box[1], box[3]) for box in column["boxes"] if box[0] < x1 and box[2] > x0]
        for y0, y1 in free_spans(core_y0, core_y1, blocked):
            openings.append([x0, y0, x1, y1])

# Openings side by side with the same y range form one area, across the narrow
# gaps between abutting columns too
openings.sort(key=lambda box: (box[1], box[3], box[0]))
merged = []
for box in openings:
    last = merged[-1] if merged else None
    if last and last[1] == box[1] and last[3] == box[3] and box[0] - last[2] < smallest:
        last[2] = box[2]
    else:
        merged.append(list(box))
for x0, y0, x1, y1 in merged:
    if min(x1 - x0, y1 - y0) - halo >= smallest:
        areas.append(["opening", x0, y0, x1, y1])

# ==============================================================================
# Cluster places
# ==============================================================================

# One line of clusters along the longer side of an area, two staggered lines
# where the area is wider than the reach allows from one line
def inside_macro(x, y):
    return any(box[0] - halo <= x <= box[2] + halo and box[1] - halo <= y <= box[3] + halo for box in macros)


clusters = []
for kind, x0, y0, x1, y1 in areas:
    upright = y1 - y0 >= x1 - x0
    along_low, along_high = (y0, y1) if upright else (x0, x1)
    across_low, across_high = (x0, x1) if upright else (y0, y1)
    count = max(1, round((along_high - along_low) / pitch))
    step = (along_high - along_low) / count
    width = across_high - across_low
    if width > two_lines_over:
        lines = [(across_low + width / 4, 0.25), (across_low + 3 * width / 4, 0.75)]
    else:
        lines = [(across_low + width / 2, 0.5)]
    for across, phase in lines:
        for index in range(count):
            along = along_low + (index + phase) * step
            x, y = (across, along) if upright else (along, across)
            if inside_macro(x, y):
                fail(f"cluster place {x:.1f} {y:.1f} of the {kind} at x {x0:.1f} lies on a macro")
            clusters.append((kind, x, y))

# ==============================================================================
# Cells of a cluster
# ==============================================================================

flavour = env["SPARE_VT"]


def master(kind):
    found = db.findMaster(f"{kind}_ASAP7_75t_{flavour}")
    if found is None:
        fail(f"no cell {kind}_ASAP7_75t_{flavour} in the kit")
    return found


mix = []
for entry in env["SPARE_CELLS"].split():
    kind, count = entry.split(":")
    mix += [kind] * int(count)
tie_high = master(env["SPARE_TIE_HIGH"])
tie_low = master(env["SPARE_TIE_LOW"])
tied_high = set(env["SPARE_TIED_HIGH"].split())
flop_kind = env["SPARE_FLOP"]

clock_root = block.findInst(env["CLOCK_ROOT_CELL"])
if clock_root is None:
    fail(f"no clock root cell {env['CLOCK_ROOT_CELL']}")
ungated_clock = clock_root.findITerm("Y").getNet()
scan_enable = block.findNet("scan_en")
if ungated_clock is None or scan_enable is None:
    fail("no ungated clock net or scan_en net")
supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}


def supply(inst):
    for iterm in inst.getITerms():
        sig = iterm.getMTerm().getSigType()
        if sig in supplies:
            iterm.connect(supplies[sig])


def place(inst, x, y):
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("PLACED")


# Cells start side by side on four rows at the cluster's place and are
# legalized below. Each gate's inputs go to a tie cell of its own cluster, so
# that it has no active arc; its output stays open. The flop takes D low and
# joins the ungated clock and scan_en; the chain order comes later.
row_height = um(block.getRows()[0].getSite().getHeight())
spares = 0
records = []
for number, (kind, x, y) in enumerate(clusters):
    label = f"spare_c{number:02d}"
    high = odb.dbInst_create(block, tie_high, f"{label}_tiehi")
    low = odb.dbInst_create(block, tie_low, f"{label}_tielo")
    high_net = odb.dbNet_create(block, f"{label}_high")
    low_net = odb.dbNet_create(block, f"{label}_low")
    high.findITerm("H").connect(high_net)
    low.findITerm("L").connect(low_net)
    members = [high, low]
    counts = {}
    for cell in mix:
        index = counts.get(cell, 0)
        counts[cell] = index + 1
        inst = odb.dbInst_create(block, master(cell), f"{label}_{cell.lower()}_{index}")
        if cell == flop_kind:
            inst.findITerm("D").connect(low_net)
            inst.findITerm("SI").connect(low_net)
            inst.findITerm("SE").connect(scan_enable)
            inst.findITerm("CLK").connect(ungated_clock)
        else:
            tie = high_net if cell in tied_high else low_net
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT":
                    iterm.connect(tie)
        members.append(inst)
    offset = 0.0
    for index, inst in enumerate(members):
        supply(inst)
        place(inst, x + offset, y + (index % 4 - 2) * row_height)
        if index % 4 == 3:
            offset += 1.0
    spares += len(members)
    records.append((label, kind, x, y, len(members)))

# ==============================================================================
# Legal places
# ==============================================================================

design.evalTclString("detailed_placement")
design.evalTclString("check_placement")

# ==============================================================================
# Results
# ==============================================================================

with open(os.path.join(report_dir, "spares.txt"), "w") as report:
    report.write("# Generated by flow/spares.py: spare cell clusters\n")
    report.write(f"clusters       {len(records)}\n")
    report.write(f"spare cells    {spares}, ties included\n")
    for x0, y0, x1, y1 in ((area[1], area[2], area[3], area[4]) for area in areas):
        report.write(f"area           {x0:8.3f} {y0:8.3f} {x1:8.3f} {y1:8.3f}\n")
    for label, kind, x, y, count in records:
        report.write(f"cluster        {label}  {kind:8s} {x:8.3f} {y:8.3f}  {count} cells\n")

design.writeDef(os.path.join(flow_dir, "6_spares.def"))
