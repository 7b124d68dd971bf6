# ------------------------------------------------------------------------------
# eco1.py
# Removal flag wired from spare cells on release 1.1
# ------------------------------------------------------------------------------
"""Run as: openroad -python flow/eco1.py, with flow/settings.mk and eco/eco1.mk exported."""

import os
import re
import sys

import odb
from session import open_design, units

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
import base_digest                                                   # noqa: E402

env = os.environ
eco_dir = env["ECO1_DIR"]
report_dir = os.path.join(eco_dir, "reports")
os.makedirs(report_dir, exist_ok=True)


def fail(message):
    print(f"eco1: {message}", file=sys.stderr)
    sys.exit(1)


def log(message):
    print(f"eco1: {message}")


# ==============================================================================
# Base layout, checked against the released digest
# ==============================================================================

if base_digest.compare(env["DIGEST_COMMITTED"], env["ECO1_BASE_DIGEST"]) != 0:
    fail("the rebuilt base differs from the released digest; nothing was edited")

tech, design = open_design()
design.readDef(env["ECO1_BASE_DEF"])
block = design.getBlock()
um, _ = units(block)

# The DEF carries no dont_touch, so the stitch stage's hold on the spare gates
# is set again here before any edit.
spare_pattern = re.compile(r"^spare_c(\d+)_(\w+?)_(\d+)$")
spares = {}
for inst in block.getInsts():
    match = spare_pattern.match(inst.getName())
    if match:
        spares[inst.getName()] = (int(match.group(1)), inst)
        if inst.getMaster().getName().split("_")[0] != env["SPARE_FLOP"]:
            inst.setDoNotTouch(True)
if not spares:
    fail("no spare cells in the base layout")
log(f"{len(spares)} spare gates and flops in {len({cluster for cluster, _ in spares.values()})} clusters")

# ==============================================================================
# Queries
# ==============================================================================


def register(name):
    """The one flop whose instance carries the RTL register's name."""
    found = [inst for inst in block.getInsts()
             if inst.getName().replace("\\", "").split("$")[0] == name and inst.findITerm("CLK") is not None]
    if len(found) != 1:
        fail(f"register {name}: {len(found)} flops found")
    return found[0]


def pin_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        fail(f"{inst.getName()}/{pin} is not connected")
    return net


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        fail(f"net {net.getName()} has {len(drivers)} drivers")
    return drivers[0].getInst()


def inverted(net):
    """The output net of the inverter that the net feeds."""
    inverters = [iterm.getInst() for iterm in net.getITerms()
                 if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("INV")]
    if not inverters:
        fail(f"net {net.getName()} feeds no inverter")
    return pin_net(inverters[0], "Y")


def location(inst):
    box = inst.getBBox()
    return um((box.xMin() + box.xMax()) / 2), um((box.yMin() + box.yMax()) / 2)


# ==============================================================================
# Taps
# ==============================================================================

c_insert = register("u_ingress.c_insert")
d_look = register("u_ingress.d_look")
c_look = register("u_ingress.c_look")
d_kind = [register(f"u_ingress.d_kind[{bit}]") for bit in range(2)]
d_status = [register(f"u_ingress.d_status[{bit}]") for bit in range(3)]
flag_register = register("u_formatter.hold_record[112]")

# d_look loads c_look in phase 3 and keeps its value otherwise. Its D comes
# from an AND-OR gate: the group with d_look's own value selects on hold, the
# group with c_look's value on phase 3.
look_mux = driver(pin_net(d_look, "D"))
d_look_value = inverted(pin_net(d_look, "QN"))
c_look_value = inverted(pin_net(c_look, "QN"))
groups = {}
for iterm in look_mux.getITerms():
    if iterm.isInputSignal() and iterm.getNet() is not None:
        groups.setdefault(iterm.getMTerm().getName()[0], set()).add(iterm.getNet())
keep_group = [nets for nets in groups.values() if d_look_value in nets]
load_group = [nets for nets in groups.values() if c_look_value in nets]
if len(groups) != 2 or len(keep_group) != 1 or len(load_group) != 1:
    fail(f"{look_mux.getName()} ({look_mux.getMaster().getName()}) is not d_look's phase 3 mux")
hold_select = keep_group[0] - {d_look_value}
load_select = load_group[0] - {c_look_value}
if len(hold_select) != 1 or len(load_select) != 1:
    fail(f"{look_mux.getName()}: the selects of d_look's mux are not single nets")
phase_hold = hold_select.pop()
phase_load = load_select.pop()

taps = {
    "c_insert QN": pin_net(c_insert, "QN"),
    "phase 3": phase_load,
    "not phase 3": phase_hold,
    "d_kind[1]": inverted(pin_net(d_kind[1], "QN")),
    "d_kind[0]": inverted(pin_net(d_kind[0], "QN")),
    "d_status[2] QN": pin_net(d_status[2], "QN"),
    "d_status[1] QN": pin_net(d_status[1], "QN"),
    "d_status[0] QN": pin_net(d_status[0], "QN"),
    "hold_record[112] D": pin_net(flag_register, "D"),
}
log(f"d_look's mux {look_mux.getName()} ({look_mux.getMaster().getName()})")
for label, net in taps.items():
    log(f"tap {label}: net {net.getName()}")

old_tie = taps["hold_record[112] D"]
tie_cell = driver(old_tie)
if not tie_cell.getMaster().getName().startswith(env["SPARE_TIE_LOW"]):
    fail(f"hold_record[112]'s D is driven by {tie_cell.getName()}, not a low tie")

# ==============================================================================
# Spares of the nearest clusters
# ==============================================================================

sink_x, sink_y = location(flag_register)
cluster_distance = {}
for cluster, inst in spares.values():
    x, y = location(inst)
    cluster_distance.setdefault(cluster, []).append(abs(x - sink_x) + abs(y - sink_y))
cluster_order = sorted(cluster_distance, key=lambda cluster: min(cluster_distance[cluster]))
used = []


def take(kind):
    """The first free spare of a kind, from the cluster nearest the flag register."""
    for cluster in cluster_order:
        for name in sorted(spares):
            number, inst = spares[name]
            if number == cluster and spare_pattern.match(name).group(2) == kind and inst not in used:
                used.append(inst)
                inst.setDoNotTouch(False)
                x, y = location(inst)
                log(f"spare {name} ({inst.getMaster().getName()}) at ({x:.3f}, {y:.3f}) um, "
                    f"{min(cluster_distance[cluster]):.1f} um from {flag_register.getName()}")
                return inst
    fail(f"no free spare {kind}")


insert_flop = take(env["SPARE_FLOP"].lower())
insert_mux = take("aoi22x1")
status_high = take("nand2x1")
status_low = take("nand2x1")
accepted = take("nor2x1")
top_of_book = take("nor2x1")
removal = take("ao21x1")

# ==============================================================================
# Rewiring
# ==============================================================================

touched = set()


def new_net(name):
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    net = odb.dbNet_create(block, name)
    touched.add(net.getName())
    log(f"net {name} created")
    return net


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"{inst.getName()} has no pin {pin}")
    if inst.isDoNotTouch():
        fail(f"{inst.getName()} is dont_touch")
    old = iterm.getNet()
    if old is not None:
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())
    log(f"{inst.getName()}/{pin}: {old.getName() if old else 'open'} -> {net.getName()}")


# d_insert: the spare flop loads c_insert in phase 3 and keeps its value
# otherwise, through the AOI22 on the two flops' QN outputs
insert_next = new_net("eco1_d_insert_next")
insert_inverted = pin_net(insert_flop, "QN")
connect(insert_mux, "A1", taps["phase 3"])
connect(insert_mux, "A2", taps["c_insert QN"])
connect(insert_mux, "B1", taps["not phase 3"])
connect(insert_mux, "B2", insert_inverted)
connect(insert_mux, "Y", insert_next)
connect(insert_flop, "D", insert_next)

# removal = top_of_book & (d_status == 0) & ~d_insert
status_21 = new_net("eco1_status_2_1")
status_0_insert = new_net("eco1_status_0_insert")
status_clear = new_net("eco1_accepted_removal")
book_record = new_net("eco1_top_of_book")
removal_flag = new_net("eco1_removal")
connect(status_high, "A", taps["d_status[2] QN"])
connect(status_high, "B", taps["d_status[1] QN"])
connect(status_high, "Y", status_21)
connect(status_low, "A", taps["d_status[0] QN"])
connect(status_low, "B", insert_inverted)
connect(status_low, "Y", status_0_insert)
connect(accepted, "A", status_21)
connect(accepted, "B", status_0_insert)
connect(accepted, "Y", status_clear)
connect(top_of_book, "A", taps["d_kind[1]"])
connect(top_of_book, "B", taps["d_kind[0]"])
connect(top_of_book, "Y", book_record)
connect(removal, "A1", status_clear)
connect(removal, "A2", book_record)
connect(removal, "Y", removal_flag)

# The flag replaces the low tie on hold_record[112]. The tie cell stays placed
# on its own net with no load, like a spare's tie.
connect(flag_register, "D", removal_flag)

# ==============================================================================
# Wires of the touched nets
# ==============================================================================

# Every net whose pins changed loses its wiring and is routed again; the rest
# keep theirs.
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    log(f"touched net {name}: {len(pins)} pins")

with open(os.path.join(report_dir, "spares_used.txt"), "w", encoding="utf-8") as out:
    out.write("# Spares that release 1.2 uses, written by flow/eco1.py\n")
    for inst in used:
        out.write(inst.getName() + "\n")
with open(os.path.join(report_dir, "registers.txt"), "w", encoding="utf-8") as out:
    out.write("# Spare flops that stand for registers of the patched RTL, written by flow/eco1.py\n")
    out.write(f"{insert_flop.getName()} u_ingress.d_insert\n")
with open(os.path.join(report_dir, "nets_touched.txt"), "w", encoding="utf-8") as out:
    out.write("# Nets whose pins release 1.2 changes, written by flow/eco1.py\n")
    for name in sorted(touched):
        out.write(name + "\n")

design.writeDef(os.path.join(eco_dir, "eco1_patched.def"))
log(f"{len(used)} spares used, {len(touched)} nets touched, patched layout written")
