# ------------------------------------------------------------------------------
# eco1_hold.py
# Untouched nets held as special wiring for the ECO route
# ------------------------------------------------------------------------------
"""Run as: openroad -python flow/eco1_hold.py, with flow/settings.mk and eco/eco1.mk exported."""

import os
import re
import sys

import odb
from session import open_design

env = os.environ
eco_dir = env["ECO1_DIR"]
report_dir = os.path.join(eco_dir, "reports")


def fail(message):
    print(f"eco1 hold: {message}", file=sys.stderr)
    sys.exit(1)


with open(os.path.join(report_dir, "nets_touched.txt"), encoding="utf-8") as handle:
    touched = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

patched = os.path.join(eco_dir, "eco1_patched.def")
tech, design = open_design()
design.readDef(patched)
block = design.getBlock()

# The database's path iterator skips the router's patches (RECT), so they are
# read from the DEF's text.
patch_pattern = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT "
                           r"\( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)\s*;?\s*$")
patches = {}
with open(patched, encoding="utf-8") as handle:
    inside = False
    for line in handle:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.lstrip().startswith("- "):
            name = line.split()[1]
        elif inside and "RECT" in line:
            match = patch_pattern.match(line)
            if not match:
                fail(f"unread patch in net {name}: {line.strip()}")
            layer, x, y, x0, y0, x1, y1 = match.groups()
            x, y = int(x), int(y)
            patches.setdefault(name, []).append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))

# ==============================================================================
# Every other net's wiring becomes special wiring of that net
# ==============================================================================

# The router then sees each shape as a fixed part of its own net, routes
# around it and moves none of it. The scratch layout is only read for the
# touched nets' new wiring.
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in touched:
        if net.getWire() is not None:
            fail(f"touched net {net.getName()} still has wiring")
        continue
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    for layer, x0, y0, x1, y1 in patches.pop(net.getName(), []):
        odb.dbSBox_create(special, block.getTech().findLayer(layer), x0, y0, x1, y1, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

if patches:
    fail(f"patches of {len(patches)} nets were not placed, such as {next(iter(patches))}")
print(f"eco1 hold: {held} nets held as special wiring with {shapes} shapes, {len(touched)} nets left to route")
design.writeDef(os.path.join(eco_dir, "eco1_scratch.def"))
