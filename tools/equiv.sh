#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equiv.sh
# eqcheck of the flow's last netlist against the RTL
# ------------------------------------------------------------------------------
#
# tools/equiv.sh WORK_DIR NETLIST STAGES_DIR TOP "LIBERTY FILES" RTL_FILES..
# Only exit 0 is a proof; eqcheck's 2 (no answer) fails here too.

set -euo pipefail

work=$1
netlist=$2
stages=$3
top=$4
libs=$5
shift 5
rtl=("$@")

mkdir -p "$work/in"
# eqcheck refuses paths through a link, so it runs in the real folder
work=$(realpath "$work")
root=$(pwd)

lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done

# ==============================================================================
# Reference from the RTL
# ==============================================================================

gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
    "${rtl[@]/#/$root/}" > "$work/ref.log" 2>&1

# ==============================================================================
# Candidate: the netlist without its well taps, which have no function
# ==============================================================================

python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^\s*TAPCELL_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\s*$\n?", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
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
