#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds.py
# Final DEF to GDS on the reduced stack
# ------------------------------------------------------------------------------
"""Stream a routed DEF to GDS with the cells' own layouts, in KLayout.

    python3 flow/gds.py --def build/flow/13_final.def --lyt build/kit/asap7_m7.lyt \
        --lef TECH.lef CELLS.lef.. MACROS.lef.. --gds CELLS.gds.. --out build/flow/13_final.gds

Cells stay instances of the library's layouts. Macros that have no layout
stay empty cells, which sign-off reads as black boxes with their LEF pins.
Exit 1 when the result holds a layer that neither the technology's map nor
a cell library knows, or a placed cell that no library draws.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser(description="stream a routed DEF to GDS")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True, help="reduced KLayout technology")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="GDS of the standard cells")
parser.add_argument("--macros", nargs="*", default=[], help="macros drawn as empty cells")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# The reader takes LEF paths from the DEF's folder, so every path is made whole
lefs = [os.path.abspath(path) for path in arguments.lef]
cell_files = [os.path.abspath(path) for path in arguments.gds]

# ==============================================================================
# Technology and reader settings
# ==============================================================================

technology = db.Technology()
technology.load(arguments.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = cell_files
# Shapes come from the cells' GDS wherever the LEF names one as FOREIGN
config.macro_resolution_mode = 0
options.lefdef_config = config

map_text = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", open(arguments.lyt).read(), re.S)
if not map_text:
    fail(f"{arguments.lyt} has no LEF/DEF layer map")
mapped = {tuple(int(part) for part in found.split("/"))
          for found in re.findall(r":\s*(\d+/\d+)'", map_text.group(1))}

# ==============================================================================
# Read and merge
# ==============================================================================

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{arguments.def_file} gives no top cell")

library = db.Layout()
for path in cell_files:
    library.read(path)
known = {(info.layer, info.datatype) for info in library.layer_infos()} | mapped

masters = set()
for path in lefs:
    masters |= set(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()} & masters
macros = set(arguments.macros)
for name in sorted(placed):
    cell = layout.cell(name)
    if name in macros:
        cell.clear()
        continue
    if not library.has_cell(name):
        fail(f"no library draws cell {name}")
    if cell.is_empty() and cell.child_cells() == 0:
        fail(f"cell {name} came in empty from its library")

unknown = sorted({(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
                  if not layout.cell(top.cell_index()).begin_shapes_rec(index).at_end()} - known)
if unknown:
    fail(f"layers outside the reduced map and the libraries: {unknown}")

# No time stamps, so that the same layout streams to the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(arguments.out, save)
print(f"gds: {len(placed)} cells, top {top.name}, written to {arguments.out}")
