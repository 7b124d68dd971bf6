# ------------------------------------------------------------------------------
# check_spares.py
# Spare cell count, mix, reach and connections
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--chains", required=True, help="chain list of the flow")
parser.add_argument("--mix", nargs="+", required=True, help="CELL:COUNT of one cluster, ties included")
parser.add_argument("--flop", required=True)
parser.add_argument("--ties", nargs=2, required=True, metavar=("HIGH", "LOW"))
parser.add_argument("--clock-root", required=True)
parser.add_argument("--reach", type=float, required=True)
parser.add_argument("--used", help="spares that an ECO used, one a line")
parser.add_argument("--report", required=True)
args = parser.parse_args()

lines = []
failures = []


def say(text):
    lines.append(text)
    print(text)


def fail(text):
    failures.append(text)
    say(f"fail  {text}")


def give_up(text):
    print(f"spare check: cannot run: {text}", file=sys.stderr)
    sys.exit(2)


def kind_of(master):
    return master.split("_ASAP7_75t_")[0]


# ==============================================================================
# Cell views
# ==============================================================================

sizes = {}
directions = collections.defaultdict(dict)
for path in args.lef:
    master = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        give_up(str(error))
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None

# ==============================================================================
# Layout
# ==============================================================================

component = re.compile(r"^\s*- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?")
connection = re.compile(r"\( (\S+) (\S+) \)")
cells = {}
nets = {}
pins = {}
units = None
section = None
current = None
try:
    handle = open(args.def_file)
except OSError as error:
    give_up(str(error))
with handle:
    for line in handle:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            match = component.match(line)
            if not match:
                continue
            name, master, status, x, y, _ = match.groups()
            if not status:
                give_up(f"component {name} has no place on its first line")
            cells[name.replace("\\", "")] = (master, int(x), int(y))
        elif section == "nets":
            if line.lstrip().startswith("- "):
                current = line.split()[1].replace("\\", "")
                nets[current] = []
                wired = False
            if current is None:
                continue
            # Connections come first; the wiring after the first option holds
            # points, which look alike
            text = line
            if wired:
                text = ""
            elif " + " in line:
                text = line.split(" + ")[0]
                wired = True
            for inst, pin in connection.findall(text):
                if inst == "PIN":
                    nets[current].append(("PIN", pin))
                    continue
                inst = inst.replace("\\", "")
                nets[current].append((inst, pin))
                pins[(inst, pin)] = current
            if line.rstrip().endswith(";"):
                current = None
if units is None or not cells or not nets:
    give_up(f"{args.def_file} has no units, components or nets")


def centre(name):
    master, x, y = cells[name]
    if master not in sizes:
        give_up(f"no size of {master}")
    width, height = sizes[master]
    return x / units + width / 2, y / units + height / 2


def driver(net):
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            continue
        if directions[cells[inst][0]].get(pin) == "OUTPUT":
            return inst, pin
    return None


def loads(net):
    return [(inst, pin) for inst, pin in nets.get(net, [])
            if inst == "PIN" or directions[cells[inst][0]].get(pin) == "INPUT"]


# ==============================================================================
# Clusters, count and mix
# ==============================================================================

expected = collections.Counter()
for entry in args.mix:
    kind, count = entry.split(":")
    expected[kind] += int(count)

clusters = collections.defaultdict(list)
for name in cells:
    match = re.match(r"(spare_c\d+)_", name)
    if match:
        clusters[match.group(1)].append(name)
if not clusters:
    fail("no spare clusters in the layout")

wrong_mix = 0
for label, members in sorted(clusters.items()):
    found = collections.Counter(kind_of(cells[name][0]) for name in members)
    if found != expected:
        wrong_mix += 1
        if wrong_mix <= 5:
            fail(f"{label}: mix {dict(found)} differs from {dict(expected)}")
total = sum(len(members) for members in clusters.values())

# Spares in use by an ECO
used = set()
if args.used:
    try:
        with open(args.used) as handle:
            for line in handle:
                text = line.split("#")[0].strip()
                if not text:
                    continue
                if len(text.split()) != 1:
                    give_up(f"more than one name on a line of {args.used}: {line.strip()}")
                used.add(text.replace("\\", ""))
    except OSError as error:
        give_up(str(error))
    spares = {name for members in clusters.values() for name in members}
    for name in sorted(used - spares):
        fail(f"{name} of {args.used} is no spare cell of the layout")
    used &= spares
say(f"{'pass' if not wrong_mix else 'fail'}  count and mix  {len(clusters)} clusters of {sum(expected.values())} "
    f"cells, {total} spare cells, {wrong_mix} clusters with another mix")

# ==============================================================================
# Reach
# ==============================================================================

# A cluster counts while it holds an unused gate or flop, and its centre is
# taken over its unused cells
places = {}
for label, members in clusters.items():
    unused = [name for name in members if name not in used]
    if not any(kind_of(cells[name][0]) not in args.ties for name in unused):
        continue
    points = [centre(name) for name in unused]
    places[label] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

not_logic = re.compile(r"^(FILLER|TAPCELL|DECAP)")
worst = (0.0, "", "")
checked = 0
beyond = 0
for name, (master, _, _) in cells.items():
    if name.startswith("spare_") or not_logic.match(master) or master not in sizes or master.startswith("fakeram"):
        continue
    x, y = centre(name)
    distance, label = min((abs(x - cx) + abs(y - cy), label) for label, (cx, cy) in places.items())
    checked += 1
    if distance > args.reach:
        beyond += 1
        if beyond <= 5:
            fail(f"{name} at {x:.1f} {y:.1f} lies {distance:.1f} um from the nearest cluster {label}")
    if distance > worst[0]:
        worst = (distance, name, label)
say(f"{'pass' if not beyond else 'fail'}  reach          {checked} logic cells, farthest {worst[0]:.1f} um "
    f"({worst[1]} to {worst[2]}), at most {args.reach:.0f} um, {beyond} beyond"
    + (f", to {len(places)} clusters with unused spares" if args.used else ""))

# ==============================================================================
# Tied inputs, open outputs
# ==============================================================================

high, low = args.ties
untied = 0
driven = 0
for label, members in sorted(clusters.items()):
    ties = {name for name in members if kind_of(cells[name][0]) in (high, low)}
    for name in members:
        master = cells[name][0]
        kind = kind_of(master)
        if kind in (high, low):
            continue
        if kind == args.flop or name in used:
            continue
        for pin, direction in directions[master].items():
            net = pins.get((name, pin))
            if direction == "INPUT":
                source = driver(net) if net else None
                if not source or source[0] not in ties:
                    untied += 1
                    if untied <= 5:
                        fail(f"{name}/{pin} is not tied by a tie cell of {label}")
            elif direction == "OUTPUT" and net and len(nets[net]) > 1:
                driven += 1
                if driven <= 5:
                    fail(f"{name}/{pin} drives {net}")
gates = sum(1 for members in clusters.values() for name in members
            if kind_of(cells[name][0]) not in (high, low, args.flop) and name not in used)
say(f"{'pass' if not untied and not driven else 'fail'}  spare gates    {gates} {'unused ' if args.used else ''}gates, "
    f"{untied} inputs untied, {driven} outputs in use")

# ==============================================================================
# Spare flops: D low, on a chain, on the ungated clock
# ==============================================================================

on_chains = set()
try:
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("chain\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                give_up(f"unread line of {args.chains}: {line.strip()}")
            on_chains.add(fields[3])
except OSError as error:
    give_up(str(error))


def clock_source(net):
    # Back through buffers and inverters to the first other driver
    seen = set()
    while net and net not in seen:
        seen.add(net)
        source = driver(net)
        if not source:
            return None
        inst, _ = source
        if not re.match(r"^(BUF|INV|CKINV)", cells[inst][0]):
            return inst
        net = pins.get((inst, "A"))
    return None


flops = [name for members in clusters.values() for name in members if kind_of(cells[name][0]) == args.flop]
bad_flops = 0
for name in sorted(flops):
    label = name.split("_")[0] + "_" + name.split("_")[1]
    problems = []
    d_source = driver(pins.get((name, "D"), ""))
    if name in used:
        pass
    elif not d_source or kind_of(cells[d_source[0]][0]) != low or not d_source[0].startswith(label):
        problems.append("D is not tied low in its cluster")
    si_source = driver(pins.get((name, "SI"), ""))
    qn_loads = loads(pins.get((name, "QN"), ""))
    if name not in on_chains or not si_source or not qn_loads or kind_of(cells[si_source[0]][0]) in (high, low):
        problems.append("not on a scan chain")
    if clock_source(pins.get((name, "CLK"))) != args.clock_root:
        problems.append(f"CLK does not come from {args.clock_root} through buffers alone")
    if problems:
        bad_flops += 1
        if bad_flops <= 5:
            fail(f"{name}: {', '.join(problems)}")
say(f"{'pass' if not bad_flops and flops else 'fail'}  spare flops    {len(flops)} flops, {bad_flops} off a chain, "
    f"off the ungated clock or with D not tied low"
    + (f" (D of the {sum(1 for name in flops if name in used)} used ones not read)" if args.used else ""))
if not flops:
    fail("no spare flops")

if args.used:
    kinds = collections.Counter(kind_of(cells[name][0]) for name in used)
    say(f"used  spares         {len(used)} of {total} used by the ECO: "
        + (", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds)) if used else "none"))
    say(f"FIGURE spare_used {len(used)}")
say(f"FIGURE spare_clusters {len(clusters)}")
say(f"FIGURE spare_cells {total}")
say(f"FIGURE spare_reach_worst_um {worst[0]:.1f}")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
if failures:
    print(f"spare check: FAIL, {len(failures)} findings", file=sys.stderr)
    sys.exit(1)
print("spare check: PASS")
