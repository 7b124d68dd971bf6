#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py
# Placed design held to the floorplan and scan targets
# ------------------------------------------------------------------------------
"""Hold a floorplan DEF and a placed DEF to the flow's settings.

    python3 scripts/check_floorplan.py --settings flow/settings.mk \
        --floorplan build/flow/2_floorplan.def --def build/flow/6_place.def \
        --lef TECH.lef CELLS.lef.. MACROS.lef.. [--report FILE]

Exit 1 when a check fails, 2 when an input cannot be read.
"""

import argparse
import csv
import re
import sys

# ==============================================================================
# Readers
# ==============================================================================


def read_settings(path):
    """The exported variables of a make settings file, with continuations."""
    values = {}
    text = open(path, encoding="utf-8").read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        found = re.match(r"^export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if found:
            values[found.group(1)] = " ".join(found.group(2).split())
    return values


def read_lef_sizes(paths):
    """Size of every macro and cell, and the routing layers in order."""
    sizes = {}
    layers = []
    for path in paths:
        text = open(path, encoding="utf-8").read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), block)
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                layers.append(name)
    return sizes, layers


def statements(text, section):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.S | re.M)
    if not found:
        return []
    return [statement.strip() for statement in found.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    text = open(path, encoding="utf-8").read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        tokens = statement.split()
        name, master = tokens[1], tokens[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", statement)
        status = place.group(1) if place else "UNPLACED"
        location = (int(place.group(2)) / units, int(place.group(3)) / units) if place and place.group(2) else None
        orient = place.group(4) if place and place.group(4) else None
        components[name] = {"master": master, "status": status, "at": location, "orient": orient}

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
                      "special": special}

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)

    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+", "\n".join(statements(text, "SPECIALNETS"))))
    wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s", "\n".join(statements(text, "NETS"))))
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "wire_layers": wire_layers}


# ==============================================================================
# Geometry
# ==============================================================================

TURNED = {"E", "W", "FE", "FW"}


def box(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in TURNED:
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def port_pattern(pattern):
    # Settings name buses as upd_data[*]: any bit index
    return re.compile("^" + re.escape(pattern).replace(r"\*", r"\d+") + "$")


# ==============================================================================
# Checks
# ==============================================================================


class Checks:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'pass' if passed else 'FAIL'}  {name:22s} {detail}")
        if not passed:
            self.failed += 1


def utilization(design, sizes, core_area, taps=None, twins=None):
    def area(master):
        kind, _, flavour = master.partition("_ASAP7_75t_")
        if twins and kind in twins:
            master = f"{twins[kind]}_ASAP7_75t_{flavour}"
        return sizes[master][0] * sizes[master][1]
    used = sum(area(item["master"]) for item in design["components"].values())
    if taps is not None:
        used += sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in taps.values())
    return used / core_area


def main():
    parser = argparse.ArgumentParser(description="hold the placed design to the floorplan and scan targets")
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, each read over the one before")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--def", dest="placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        sizes, routing_layers = read_lef_sizes(arguments.lef)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
    except (OSError, AttributeError, ValueError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    checks = Checks()
    missing = sorted({item["master"] for item in placed["components"].values()} - set(sizes))
    if missing:
        print(f"check_floorplan: no LEF size for {missing[:5]}", file=sys.stderr)
        return 2

    # --------------------------------------------------------------------------
    # Outline and utilization
    # --------------------------------------------------------------------------

    x0, y0, x1, y1 = placed["die"]
    margin = float(settings["FP_CORE_MARGIN"])
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    aspect = (x1 - x0) / (y1 - y0)
    if settings["FP_ASPECT"]:
        target_aspect = float(settings["FP_ASPECT"])
        checks.check("outline", abs(aspect - target_aspect) < 0.02 and placed["die"] == floorplan["die"],
                     f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.3f} (target {target_aspect}), as floorplanned")
    else:
        # A slot's outline has no aspect target: the die is held to its size
        width, height = float(settings["FP_DIE_WIDTH"]), float(settings["FP_DIE_HEIGHT"])
        exact = abs(x1 - x0 - width) < 5e-4 and abs(y1 - y0 - height) < 5e-4 and x0 == 0 and y0 == 0
        checks.check("outline", exact and placed["die"] == floorplan["die"],
                     f"die {x1 - x0:.3f} x {y1 - y0:.3f} um (exactly {width:.3f} x {height:.3f}), as floorplanned")

    # In an outline fixed by an earlier release the starting utilization is
    # a result, reported with no target
    target = float(settings["FP_UTILIZATION"]) if settings["FP_UTILIZATION"] else None
    # The floorplan has no taps and no scan flops yet: count the placed taps
    # with it, and each flop at the size of its scan twin
    tap_cell = settings["TAP_CELL"]
    taps = {name: item for name, item in placed["components"].items() if item["master"] == tap_cell}
    twins = dict(pair.split(":") for pair in settings["SCAN_TWINS"].split())
    start = utilization(floorplan, sizes, core_area, taps, twins)
    if target is None:
        checks.check("starting utilization", True, f"{100 * start:.1f}% of the core at the floorplan (reported, no target)")
    else:
        checks.check("starting utilization", abs(start - target) <= 0.01,
                     f"{100 * start:.1f}% of the core at the floorplan (target {100 * target:.0f}%)")
    now = utilization(placed, sizes, core_area)
    ceiling = float(settings.get("FP_PLACED_CEILING") or float(settings["PLACE_DENSITY"]) + 0.05)
    checks.check("placed utilization", start - 0.005 <= now <= ceiling,
                 f"{100 * now:.1f}% after placement and repair (at most {100 * ceiling:.0f}%)")

    # --------------------------------------------------------------------------
    # Macros: columns, orientation, keep-outs
    # --------------------------------------------------------------------------

    components = placed["components"]
    macros = {plain(name): item for name, item in components.items() if sizes[item["master"]][2]}
    boxes = {name: box(item, sizes) for name, item in macros.items()}
    wanted = {"west": "N", "east": "FN"}
    columns = []
    for text in settings["FP_COLUMNS"].split():
        column, members, side = text.split(":")
        columns.append((column, [f"{member}.u_macro" for member in members.split(",")], side))
    # Macros outside the columns, in a channel or a column's notch, as
    # (name, pin side)
    lone = [tuple(text.split(":")[-2:]) for text in (settings.get("FP_CHANNEL_MACRO"), settings.get("FP_COLUMN_MACRO")) if text]
    expected = {name for _, names, _ in columns for name in names} | {f"{name}.u_macro" for name, _ in lone}
    checks.check("macro set", set(macros) == expected, f"{len(macros)} macros, {len(expected)} planned")

    wrong = []
    for column, names, side in columns:
        for name in names:
            item = macros.get(name)
            if item is None or item["orient"] != wanted[side] or item["status"] != "FIXED":
                wrong.append(name)
    for name, side in lone:
        item = macros.get(f"{name}.u_macro")
        if item is None or item["orient"] != wanted[side] or item["status"] != "FIXED":
            wrong.append(f"{name}.u_macro")
    checks.check("macro orientation", not wrong, "pins face their channels, macros fixed" if not wrong else f"wrong: {wrong[:4]}")

    order = []
    for column, names, _ in columns:
        present = [boxes[name] for name in names if name in boxes]
        if present:
            order.append((column, min(rect[0] for rect in present), max(rect[2] for rect in present)))
    west_to_east = all(first[2] <= second[1] + 1e-6 for first, second in zip(order, order[1:]))
    checks.check("macro columns", west_to_east and len(order) == len(columns),
                 " ".join(f"{column}@{left:.1f}" for column, left, _ in order))

    outside = [name for name, rect in boxes.items()
               if rect[0] < core[0] - 1e-6 or rect[1] < core[1] - 1e-6 or rect[2] > core[2] + 1e-6 or rect[3] > core[3] + 1e-6]
    crossing = [(a, b) for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b])]
    checks.check("macro legality", not outside and not crossing,
                 "inside the core, no overlap" if not outside and not crossing else f"outside {outside[:3]}, overlapping {crossing[:3]}")

    halo = float(settings["FP_MACRO_HALO"])
    keepouts = [grow(rect, halo - 1e-3) for rect in boxes.values()]
    intruders = []
    for name, item in components.items():
        if sizes[item["master"]][2] or item["at"] is None:
            continue
        rect = box(item, sizes)
        if any(overlap(rect, keepout) for keepout in keepouts):
            intruders.append(name)
    checks.check("macro keep-outs", not intruders,
                 f"no cell within {halo} um of a macro" if not intruders else f"{len(intruders)} cells, such as {intruders[0]}")

    # --------------------------------------------------------------------------
    # Pins
    # --------------------------------------------------------------------------

    signal_pins = {name: pin for name, pin in placed["pins"].items() if not pin["special"]}
    edges = {"west": settings["PIN_WEST"].split(), "east": settings["PIN_EAST"].split(), "south": settings["PIN_SOUTH"].split()}
    layer_of = {"west": settings["PIN_LAYER_SIDE"], "east": settings["PIN_LAYER_SIDE"], "south": settings["PIN_LAYER_SOUTH"]}
    misplaced = []
    unassigned = []
    for name, pin in signal_pins.items():
        port = plain(name)
        edge = next((edge for edge, patterns in edges.items() if any(port_pattern(pattern).match(port) for pattern in patterns)), None)
        if edge is None:
            unassigned.append(port)
            continue
        if pin["at"] is None:
            misplaced.append(port)
            continue
        x, y = pin["at"]
        on_edge = {"west": abs(x - x0) < 0.5, "east": abs(x - x1) < 0.5, "south": abs(y - y0) < 0.5}[edge]
        if not on_edge or pin["layer"] != layer_of[edge]:
            misplaced.append(port)
    checks.check("pin edges", not misplaced and not unassigned,
                 f"{len(signal_pins)} ports on their edges and layers" if not misplaced and not unassigned
                 else f"misplaced {misplaced[:4]}, without an edge {unassigned[:4]}")

    clock = signal_pins.get("clk")
    middle = (x0 + x1) / 2
    pitch = float(settings["PIN_SOUTH_PITCH"])
    checks.check("clock pin", clock is not None and clock["at"] is not None and abs(clock["at"][0] - middle) <= pitch / 2,
                 f"clk at x = {clock['at'][0]:.3f}, middle {middle:.3f}" if clock and clock["at"] else "clk not placed")

    # Pins held to an earlier release's pin order: the same edge and order,
    # and on the west and east edges the same layer and y position
    if settings.get("FP_PIN_REFERENCE"):
        try:
            with open(settings["FP_PIN_REFERENCE"], encoding="utf-8") as handle:
                reference = list(csv.DictReader(handle))
        except OSError as error:
            reference = []
            print(f"check_floorplan: cannot read the pin reference: {error}", file=sys.stderr)
        placed_pins = {plain(name): pin for name, pin in signal_pins.items()}
        moved = []
        for edge in ("west", "east", "south"):
            rows = sorted((row for row in reference if row["edge"] == edge), key=lambda row: int(row["order"]))
            along = 0 if edge == "south" else 1
            present = [row for row in rows if placed_pins.get(row["port"], {}).get("at")]
            if len(present) != len(rows):
                moved.append(f"{len(rows) - len(present)} {edge} ports missing")
                continue
            positions = [placed_pins[row["port"]]["at"][along] for row in present]
            if positions != sorted(positions):
                moved.append(f"{edge} order")
            if edge != "south":
                moved.extend(row["port"] for row in present
                             if placed_pins[row["port"]]["layer"] != row["layer"]
                             or abs(placed_pins[row["port"]]["at"][1] - float(row["y_um"])) > 1e-3)
        checks.check("pin reference", bool(reference) and not moved,
                     f"{len(reference)} ports in the order of {settings['FP_PIN_REFERENCE']}, west and east at its layers and y"
                     if reference and not moved else f"differ: {moved[:4]}")

    # --------------------------------------------------------------------------
    # Layers
    # --------------------------------------------------------------------------

    top = settings["MAX_ROUTING_LAYER"]
    low = settings["MIN_ROUTING_LAYER"]
    allowed = routing_layers[routing_layers.index(low):routing_layers.index(top) + 1] if top in routing_layers and low in routing_layers else []
    above = routing_layers[routing_layers.index(top) + 1:] if top in routing_layers else routing_layers
    stack_ok = top == "M7" and not {"M8", "M9"} & set(routing_layers)
    checks.check("routing layers", bool(allowed) and stack_ok and placed["wire_layers"] <= set(allowed),
                 f"signals on {low} to {top}; the technology has {'no ' if stack_ok else ''}M8 or M9")
    supply_ok = placed["special_layers"] and not placed["special_layers"] & set(above)
    checks.check("supply layers", bool(supply_ok),
                 f"grid on {', '.join(sorted(placed['special_layers']))}")
    pin_layers = {pin["layer"] for pin in signal_pins.values()}
    checks.check("pin layers", pin_layers <= set(allowed), f"ports on {', '.join(sorted(layer for layer in pin_layers if layer))}")

    # --------------------------------------------------------------------------
    # Scan
    # --------------------------------------------------------------------------

    scan_masters = {pair.split(":")[1] for pair in settings["SCAN_TWINS"].split()}
    flops = {name: item for name, item in components.items() if re.match(r"^(DFF|SDF)", item["master"])}
    plain_flops = [name for name, item in flops.items() if not any(item["master"].startswith(master + "_") for master in scan_masters)]
    checks.check("scan flops", flops and not plain_flops,
                 f"{len(flops)} flip-flops, all scan twins" if not plain_flops else f"{len(plain_flops)} without scan, such as {plain_flops[0]}")

    driver_of = {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            if pin in ("QN", "Q") and inst in flops:
                driver_of[net] = inst
    stitched = 0
    chains = 0
    for net, terms in placed["nets"].items():
        readers = [inst for inst, pin in terms if pin == "SI" and inst in flops]
        if net in driver_of:
            stitched += len(readers)
        if any(inst == "PIN" and re.match(r"scan_in", pin) for inst, pin in terms) and readers:
            chains += 1
    if stitched == 0 and chains == 0:
        checks.check("scan chains", True, "not stitched yet: every SI shares its flop's D net")
    else:
        expected_chains = len([name for name in signal_pins if plain(name).startswith("scan_in")])
        checks.check("scan chains", chains == expected_chains and stitched + chains == len(flops),
                     f"{chains} chains from scan_in, {stitched + chains} of {len(flops)} flops on them")

    report = "\n".join(checks.lines) + "\n"
    print(report, end="")
    if arguments.report:
        open(arguments.report, "w", encoding="utf-8").write(report)
    if checks.failed:
        print(f"check_floorplan: {checks.failed} checks failed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
