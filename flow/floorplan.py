# ------------------------------------------------------------------------------
# floorplan.py
# Outline, macro columns and pins of price_index
# ------------------------------------------------------------------------------
"""Run as: openroad -python flow/floorplan.py, with flow/settings.mk exported."""

import csv
import math
import os
import re
import sys

import odb
from session import open_design, units

env = os.environ
flow_dir = env["FLOW_DIR"]
report_dir = os.path.join(flow_dir, "reports")
os.makedirs(report_dir, exist_ok=True)


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def words(name):
    return env[name].split()


# ==============================================================================
# Netlist
# ==============================================================================

tech, design = open_design()
design.readVerilog(os.path.join(flow_dir, "1_synth.v"))
design.link(env["DESIGN"])
block = design.getBlock()
um, to_dbu = units(block)


def plain(name):
    # The database escapes the brackets of flattened generate names
    return name.replace("\\[", "[").replace("\\]", "]")


macros = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


# Flops count at the size of the scan twins that replace them after the floorplan
twins = dict(pair.split(":") for pair in words("SCAN_TWINS"))


def area(inst):
    master = inst.getMaster()
    kind, _, flavour = master.getName().partition("_ASAP7_75t_")
    if kind in twins:
        master = tech.getDB().findMaster(f"{twins[kind]}_ASAP7_75t_{flavour}")
    return um(master.getWidth()) * um(master.getHeight())


cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros.values())

site = next(site for lib in tech.getDB().getLibs() for site in lib.getSites() if site.getName() == env["SITE"])
site_width = um(site.getWidth())
row_height = um(site.getHeight())

tap_master = tech.getDB().findMaster(env["TAP_CELL"])
tap_area = um(tap_master.getWidth()) * um(tap_master.getHeight())

# ==============================================================================
# Outline
# ==============================================================================

die_width = float(env["FP_DIE_WIDTH"])
die_height = float(env["FP_DIE_HEIGHT"])
margin = float(env["FP_CORE_MARGIN"])
tap_distance = float(env["TAP_DISTANCE"])


def snap(value, step):
    return round(value / step) * step


def floor(value, step):
    return math.floor(value / step + 1e-9) * step


# The outline is fixed since RTL freeze: the core must hold whole sites and rows
core_width = die_width - 2 * margin
core_height = die_height - 2 * margin
for length, step, what in ((core_width, site_width, "core width"), (core_height, row_height, "core height")):
    if abs(length - snap(length, step)) > 1e-6:
        fail(f"{what} {length:.3f} um is not a multiple of {step:.3f} um")

rows = round(core_height / row_height)
tap_estimate = rows * (core_width / tap_distance + 2) * tap_area
core_x0 = core_y0 = margin
core_x1 = core_x0 + core_width
core_y1 = core_y0 + core_height

design.evalTclString(
    f"initialize_floorplan -site {env['SITE']} -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}}}")
design.evalTclString(f"source {env['MAKE_TRACKS']}")

# ==============================================================================
# Macro columns
# ==============================================================================

columns = []
for text in words("FP_COLUMNS"):
    name, members, side = text.split(":")
    found = []
    for wrapper in members.split(","):
        inst = macros.get(f"{wrapper}.u_macro")
        if inst is None:
            fail(f"no macro {wrapper}.u_macro in the netlist")
        found.append(inst)
    columns.append({"name": name, "macros": found, "pins": side})

# A macro that stands alone: in a channel (channels west:east:name:pins), or
# in the notch that a column's narrow macros leave on their far side
# (column:name:pins)
def lone_macro(setting):
    text = env.get(setting, "").split(":")
    if text == [""]:
        return None, None, None
    inst = macros.get(f"{text[-2]}.u_macro")
    if inst is None:
        fail(f"no macro {text[-2]}.u_macro in the netlist")
    return ":".join(text[:-2]), inst, text[-1]


channel_macro_key, channel_macro, channel_macro_pins = lone_macro("FP_CHANNEL_MACRO")
notch_column, notch_macro, notch_macro_pins = lone_macro("FP_COLUMN_MACRO")
lone = {plain(inst.getName()) for inst in (channel_macro, notch_macro) if inst}

placed = {plain(inst.getName()) for column in columns for inst in column["macros"]} | lone
if placed != set(macros):
    fail(f"macros without a place: {sorted(set(macros) - placed)}; places without a macro: {sorted(placed - set(macros))}")

# Channels by the columns they lie between, with their share of the free width
weights = {}
for text in words("FP_CHANNELS"):
    parts = text.split(":")
    weights[":".join(parts[:-1])] = float(parts[-1])


def width_of(column):
    return max(um(inst.getMaster().getWidth()) for inst in column["macros"])


# Back-to-back columns keep a small gap, so that snapping to tracks never
# makes them overlap.
abut_gap = 4 * site_width
sequence = ["west"] + [column["name"] for column in columns] + ["east"]
gaps = []
for left, right in zip(sequence, sequence[1:]):
    key = left if left == "west" else right if right == "east" else f"{left}:{right}"
    gaps.append(key)

free = core_width - sum(width_of(column) for column in columns)
channel_keys = [key for key in gaps if key in weights]
fixed_gaps = [key for key in gaps if key not in weights]
free -= len(fixed_gaps) * abut_gap
total_weight = sum(weights[key] for key in channel_keys)
if set(channel_keys) != set(weights):
    fail(f"channels {sorted(set(weights) - set(channel_keys))} lie between no two neighbouring columns")

# A channel takes its share of the free width, but no less than a row piece
# that still gets taps on each side of a macro standing in it.
halo = float(env["FP_MACRO_HALO"])
least_piece = 14.0 + 2 * halo
least = {key: least_piece for key in channel_keys}
if channel_macro:
    least[channel_macro_key] = um(channel_macro.getMaster().getWidth()) + 2 * least_piece
share = {key: free * weights[key] / total_weight for key in channel_keys}
raised = {key for key in channel_keys if share[key] < least[key]}
rest = free - sum(least[key] for key in raised)
rest_weight = sum(weights[key] for key in channel_keys if key not in raised)
for key in channel_keys:
    share[key] = least[key] if key in raised else rest * weights[key] / rest_weight
channel_width = {key: snap(share[key], site_width) for key in channel_keys}
for key, width in channel_width.items():
    if width < least[key] - site_width:
        fail(f"channel {key} is {width:.1f} um wide, under {least[key]:.1f}")

tallest = max(sum(um(inst.getMaster().getHeight()) for inst in column["macros"]) for column in columns)
if tallest > core_height:
    fail(f"a column of {tallest:.1f} um does not fit a core of {core_height:.1f} um")


def place(inst, x, y, pins):
    # Every macro has its pins on its west edge: MY turns them east
    orient = "R0" if pins == "west" else "MY"
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
    inst.setPlacementStatus("FIRM")


x = core_x0
layout = []
for key, column in zip(gaps, columns + [None]):
    x += channel_width.get(key, abut_gap)
    if key == channel_macro_key:
        width = um(channel_macro.getMaster().getWidth())
        height = um(channel_macro.getMaster().getHeight())
        middle = x - channel_width[key] / 2
        place(channel_macro, snap(middle - width / 2, site_width), floor(core_y1 - height, row_height),
              channel_macro_pins)
        layout.append(("channel", key, plain(channel_macro.getName())))
    if column is None:
        break
    column_width = width_of(column)
    top = core_y1
    for inst in column["macros"]:
        width = um(inst.getMaster().getWidth())
        height = um(inst.getMaster().getHeight())
        # Narrow macros of a column stand against its pin side
        left = x if column["pins"] == "west" else x + column_width - width
        top = floor(top - height, row_height) - (0 if top == core_y1 else row_height)
        place(inst, snap(left, site_width), top, column["pins"])
        layout.append((column["name"], column["pins"], plain(inst.getName())))
    if column["name"] == notch_column:
        # Against the narrow macros, centred on their height, so that its pin
        # edge faces the open side of the notch
        narrow = [inst.getBBox() for inst in column["macros"] if um(inst.getMaster().getWidth()) < column_width]
        if not narrow:
            fail(f"column {notch_column} has no notch")
        width = um(notch_macro.getMaster().getWidth())
        height = um(notch_macro.getMaster().getHeight())
        low = min(um(box.yMin()) for box in narrow)
        high = max(um(box.yMax()) for box in narrow)
        if column["pins"] == "east":
            left = min(um(box.xMin()) for box in narrow) - abut_gap - width
        else:
            left = max(um(box.xMax()) for box in narrow) + abut_gap
        if width > column_width - max(um(box.xMax() - box.xMin()) for box in narrow) - abut_gap or height > high - low:
            fail(f"{plain(notch_macro.getName())} does not fit the notch of column {notch_column}")
        place(notch_macro, snap(left, site_width), floor((low + high - height) / 2, row_height), notch_macro_pins)
        layout.append(("notch", notch_column, plain(notch_macro.getName())))
    x += column_width

# ==============================================================================
# Pins
# ==============================================================================


def ports(patterns):
    found = []
    names = [bterm.getName() for bterm in block.getBTerms()]
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", r"\d+") + "$")
        matched = [name for name in names if regex.match(name)]
        if not matched:
            fail(f"pin pattern {pattern} matches no port")
        matched.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        found.extend(matched)
    return found


west = ports(words("PIN_WEST"))
east = ports(words("PIN_EAST"))
south = ports(words("PIN_SOUTH"))
every = west + east + south
if len(set(every)) != len(every) or set(every) != {bterm.getName() for bterm in block.getBTerms()}:
    fail("every port needs exactly one edge")

side_layer = env["PIN_LAYER_SIDE"]
south_layer = env["PIN_LAYER_SOUTH"]
span = float(env["PIN_SIDE_SPAN"]) * die_height
pitch = float(env["PIN_SOUTH_PITCH"])

pin_rows = []


def side_pins(names, edge, x_pin):
    step = span / len(names)
    y_first = (die_height - span) / 2 + step / 2
    for index, name in enumerate(names):
        pin_rows.append((name, edge, index, side_layer, x_pin, y_first + index * step))


side_pins(west, "west", 0.0)
side_pins(east, "east", die_width)

clock_index = south.index("clk")
for index, name in enumerate(south):
    pin_rows.append((name, "south", index, south_layer, die_width / 2 + (index - clock_index) * pitch, 0.0))

for name, edge, index, layer, x_pin, y_pin in pin_rows:
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x_pin:.3f} {y_pin:.3f}}} -force_to_die_boundary")

# Pin order for hand-off, as placed
with open(os.path.join(flow_dir, f"{env['DESIGN']}_pins.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["port", "edge", "order", "layer", "x_um", "y_um"])
    for name, edge, index, layer, _, _ in pin_rows:
        bterm = block.findBTerm(name)
        box = bterm.getBBox()
        writer.writerow([name, edge, index, layer, f"{um(box.xCenter()):.3f}", f"{um(box.yCenter()):.3f}"])

# ==============================================================================
# Results
# ==============================================================================

with open(os.path.join(report_dir, "floorplan.txt"), "w") as report:
    report.write(f"die            {die_width:.3f} x {die_height:.3f} um\n")
    report.write(f"core           {core_width:.3f} x {core_height:.3f} um, {core_width * core_height:.0f} um2\n")
    report.write(f"cell area      {cell_area:.0f} um2 in {len(cells)} cells\n")
    report.write(f"macro area     {macro_area:.0f} um2 in {len(macros)} macros\n")
    report.write(f"tap estimate   {tap_estimate:.0f} um2\n")
    report.write(f"utilization    {(cell_area + tap_estimate + macro_area) / (core_width * core_height):.3f}\n")
    for key in channel_keys:
        report.write(f"channel        {key:20s} {channel_width[key]:.2f} um\n")
    for column, pins, name in layout:
        inst = macros[name]
        box = inst.getBBox()
        report.write(f"macro          {column:8s} {name:28s} {inst.getOrient():3s} "
                     f"{um(box.xMin()):8.3f} {um(box.yMin()):8.3f} {um(box.xMax()):8.3f} {um(box.yMax()):8.3f}\n")

design.writeDb(os.path.join(flow_dir, "2_floorplan.odb"))
design.writeDef(os.path.join(flow_dir, "2_floorplan.def"))
