# ------------------------------------------------------------------------------
# place_guides.py
# Placement regions for logic that serves one column's macros
# ------------------------------------------------------------------------------
"""Run as: openroad -python flow/place_guides.py, with the flow's settings exported."""

import collections
import os
import sys

from session import open_design, units

env = os.environ
flow_dir = env["FLOW_DIR"]
report_dir = os.path.join(flow_dir, "reports")
os.makedirs(report_dir, exist_ok=True)


def fail(message):
    print(f"place_guides: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# ==============================================================================
# Design before placement
# ==============================================================================

tech, design = open_design()
design.readDef(os.path.join(flow_dir, "5_scan.def"))
block = design.getBlock()
um, to_dbu = units(block)
halo = float(env["FP_MACRO_HALO"])
macros = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


# Flops, latches and clock gates of the kit have a CLK pin
def sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or master.findMTerm("CLK") is not None


# ==============================================================================
# Cones of the macros' read data
# ==============================================================================

# Each combinational cell is marked with the macros whose outputs reach it
# without passing a register
def cones(sources):
    marks = collections.defaultdict(set)
    for source in sources:
        nets = [iterm.getNet() for iterm in source.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        seen = set()
        while nets:
            net = nets.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal() or sequential(inst) or source in marks[inst]:
                    continue
                marks[inst].add(source)
                nets.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet())
    return marks


# ==============================================================================
# Guides
# ==============================================================================

# A guide names macros whose pins face one channel. The cells that only those
# macros feed, among all macros of the same kind, go into a strip of that
# channel along the pin edge, as tall as the macros. The placer keeps every
# other cell out of a region, so the strip takes only part of the channel.
width = float(env["PLACE_GUIDE_WIDTH"])
lines = []
for number, text in enumerate(env.get("PLACE_GUIDES", "").split()):
    names = [f"{name}.u_macro" for name in text.split(",")]
    chosen = [macros.get(name) for name in names]
    if None in chosen:
        fail(f"guide {text}: no macro {names[chosen.index(None)]}")
    kinds = {inst.getMaster().getName() for inst in chosen}
    siblings = [inst for inst in macros.values() if inst.getMaster().getName() in kinds]
    marks = cones(siblings)
    cells = sorted(inst.getName() for inst, sources in marks.items() if sources <= set(chosen))
    shared = sum(1 for sources in marks.values() if sources & set(chosen) and not sources <= set(chosen))

    boxes = [inst.getBBox() for inst in chosen]
    if {inst.getOrient() for inst in chosen} == {"MY"}:
        x0 = max(box.xMax() for box in boxes) + to_dbu(halo)
        x1 = x0 + to_dbu(width)
    else:
        x1 = min(box.xMin() for box in boxes) - to_dbu(halo)
        x0 = x1 - to_dbu(width)
    y0 = min(box.yMin() for box in boxes)
    y1 = max(box.yMax() for box in boxes)
    name = f"guide{number}"
    lines.append(f"# {name}: {len(cells)} cells fed only by {text}, {shared} also by the other "
                 f"{'/'.join(sorted(kinds))} macros")
    lines.append(f"region {name} {um(x0):.3f} {um(y0):.3f} {um(x1):.3f} {um(y1):.3f}")
    lines.extend(f"cell {name} {cell}" for cell in cells)

with open(os.path.join(report_dir, "place_guides.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
