# ------------------------------------------------------------------------------
# eco1_splice.py
# Touched nets' new wiring taken from the scratch route
# ------------------------------------------------------------------------------
"""Run as: python3 flow/eco1_splice.py, with eco/eco1.mk exported."""

import os
import sys

eco_dir = os.environ["ECO1_DIR"]
report_dir = os.path.join(eco_dir, "reports")


def fail(message):
    print(f"eco1 splice: {message}", file=sys.stderr)
    sys.exit(1)


def read_sections(path):
    """Lines of a DEF, with its VIAS entries and NETS entries by name."""
    with open(path, encoding="utf-8") as handle:
        lines = handle.readlines()
    vias, nets = {}, {}
    section, name = None, None
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("VIAS", "NETS") and not line.startswith(" "):
            section = words[0]
        elif words and words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section and words and words[0] == "-":
            name = words[1]
            (vias if section == "VIAS" else nets)[name] = [number, number]
        if section and name is not None:
            (vias if section == "VIAS" else nets)[name][1] = number
            if line.rstrip().endswith(";"):
                name = None
    return lines, vias, nets


def entry(lines, span):
    return "".join(lines[span[0]:span[1] + 1])


with open(os.path.join(report_dir, "nets_touched.txt"), encoding="utf-8") as handle:
    listed = [line.split() for line in handle if line.strip() and not line.startswith("#")]
touched = [words[0] for words in listed]

patched_lines, patched_vias, patched_nets = read_sections(os.path.join(eco_dir, "eco1_patched.def"))
routed_lines, routed_vias, routed_nets = read_sections(os.path.join(eco_dir, "eco1_scratch_routed.def"))

# ==============================================================================
# New wiring of each touched net
# ==============================================================================

# A touched net keeps its pins; only the wiring that follows them is new.
replacements = {}
for name in touched:
    if name not in patched_nets or name not in routed_nets:
        fail(f"touched net {name} is missing from the patched or the routed layout")
    old = entry(patched_lines, patched_nets[name])
    new = entry(routed_lines, routed_nets[name])
    if old.split("+ USE")[0].split() != new.split("+ USE")[0].split():
        fail(f"touched net {name} has other pins in the routed layout")
    pins = new.split("+ USE")[0].count("(")
    if "ROUTED" not in new and pins > 1:
        fail(f"touched net {name} was not routed")
    replacements[patched_nets[name][0]] = (patched_nets[name][1], new)
    print(f"eco1 splice: net {name}, {new.count('NEW') + 1} wiring statements")

# Vias that the router defined for the touched nets
new_vias = [name for name in routed_vias if name not in patched_vias]
used_vias = [name for name in new_vias if any(name in replacement for _, replacement in replacements.values())]
if used_vias:
    fail(f"the route defines new vias {' '.join(used_vias)}, which the splice does not carry")

# ==============================================================================
# Net entries for the splice into the released database
# ==============================================================================

# The router's session reads these entries into the base database, whose
# untouched nets keep their wiring as the release 1.1 flow encoded it.
out_path = os.path.join(eco_dir, "eco1_touched.def")
with open(out_path + ".new", "w", encoding="utf-8") as out:
    out.write("# Touched nets of release 1.2 with their new wiring, written by flow/eco1_splice.py\n")
    for _, text in sorted(replacements.values(), key=lambda item: item[1]):
        out.write(text)
os.replace(out_path + ".new", out_path)
print(f"eco1 splice: {len(replacements)} nets written to {out_path}")
