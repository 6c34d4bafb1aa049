#!/usr/bin/env bash
set -euo pipefail

netlist=$(realpath "$1")
shift
mkdir -p "$1"
# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath "$1")
shift
clocks=$(printf "'%s', " "$@")

rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

lib_args=()
for lib in $LIB_FILES; do
  lib_args+=(--lib "$lib")
done

# a level's black boxes in synthesis stay boxes in the reference
box_args=()
for module in ${SYNTH_BLACKBOXES:-}; do
  box_args+=(--blackbox "$module")
done

# scan outputs are compared in no mode: off the reference, and a wire in the copy of the netlist
gatesyn ref --top "$DESIGN_NAME" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --threads "$NUM_CORES" --findings in/ref.findings -o in/ref.v $VERILOG_FILES
python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");") + 2
header = re.sub(r"\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*\))", "", text[:header_end])
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[header_end:])
open(sys.argv[2], "w").write(header + body)
PY
cp -r "$RESULTS_DIR/1_2_stages" in/stages

libraries=$(printf "'%s', " $LIB_FILES)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: 2400
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

eqcheck --config job.yaml
