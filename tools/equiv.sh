#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equiv.sh
# eqcheck of the flow's last netlist against the RTL
# ------------------------------------------------------------------------------
#
# tools/equiv.sh WORK_DIR NETLIST STAGES_DIR TOP "LIBERTY FILES" "REMOVED PORTS" RTL_FILES..
# Only exit 0 is a proof; eqcheck's 2 (no answer) fails here too. The removed
# ports are outputs that scan adds (scan_out), taken off both designs.
# EQUIV_REGISTERS may name a file of lines 'INSTANCE REGISTER': spare flops of
# the netlist that stand for registers of the RTL, whose instance names are
# looked up in the synthesized netlist EQUIV_SYNTH_NETLIST.

set -euo pipefail

work=$1
netlist=$2
stages=$3
top=$4
libs=$5
removed=$6
shift 6
rtl=("$@")

mkdir -p "$work/in"
# eqcheck refuses paths through a link, so it runs in the real folder
work=$(realpath "$work")
root=$(pwd)

lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
port_args=()
for port in $removed; do port_args+=(--remove-port "$port"); done

# ==============================================================================
# Reference from the RTL
# ==============================================================================

gatesyn ref --top "$top" "${lib_args[@]}" "${port_args[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
    "${rtl[@]/#/$root/}" > "$work/ref.log" 2>&1

# ==============================================================================
# Candidate: the netlist without its well taps and fill, which have no
# function, and without the removed ports
# ==============================================================================

python3 - "$netlist" "$work/in/net.v" "$top" "${EQUIV_REGISTERS:-}" "${EQUIV_SYNTH_NETLIST:-}" $removed <<'EOF'
import re, sys
source, target, top, registers, synthesized, removed = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6:]
text = open(source).read()
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\s*$\n?", "", text, flags=re.M)

# A spare flop that an ECO wired as an RTL register takes that register's
# instance name from the synthesis of the patched RTL, since eqcheck finds no
# partner for it under its spare name
if registers:
    golden = open(synthesized).read()
    for line in open(registers):
        if not line.strip() or line.startswith("#"):
            continue
        instance, register = line.split()[:2]
        names = set(re.findall(r"^\s*\w+\s+\\(" + re.escape(register) + r"\$\S*)\s*\(", golden, flags=re.M))
        if len(names) != 1:
            sys.exit(f"equiv: register {register} has {len(names)} flops in {synthesized}")
        name = "\\" + names.pop() + " "
        text, count = re.subn(r"^(\s*\w+\s+)" + re.escape(instance) + r"(\s*\()", lambda m: m.group(1) + name + m.group(2), text, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no instance {instance} in {source}")
header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, flags=re.M | re.S)
if not header:
    sys.exit(f"equiv: no module {top} in {source}")
for port in removed:
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv: {source} has no port {port}")
    ports = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + ports + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]+\]\s*)?)" + re.escape(port) + r"\s*;", r"\1wire\2" + port + ";", text, flags=re.M)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port} in {source}")
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, flags=re.M | re.S)
open(target, "w").write(text)
EOF

rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equiv: eqcheck ended with $status, see $work/run.log" >&2
    exit 1
fi
