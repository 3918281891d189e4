#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

set -euo pipefail

netlist=$1
work=$2
top=$DESIGN_NAME
cell_lib=$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$SRAM_DIR/lib/${SRAM_MASTER}_slow_1p08V_125C.lib

# Work in the real folder, since eqcheck refuses paths through a symbolic link
mkdir -p "$work"
work=$(realpath "$work")
root=$(pwd)
rm -rf "$work/ref" "$work/net" "$work/stages"
mkdir -p "$work/ref" "$work/net"

# Write the reference without the scan outputs, which the RTL ties low until the chains are stitched
echo "equivalence: reference from the RTL"
gatesyn ref --top "$top" --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $RTL_FILES

# Copy the netlist with scan_out taken off the ports and kept as a wire
echo "equivalence: netlist $netlist without scan_out"
python3 - "$netlist" "$work/net/$top.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r",\s*scan_out\b", "", header)
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", text[header_end:], count=1, flags=re.M)
if "wire [15:0] scan_out;" not in body and not re.search(r"wire\s+\[15:0\]\s+scan_out\s*;", body):
    sys.exit("equivalence: no scan_out port declaration in the netlist")
open(sys.argv[2], "w").write(header + body)
EOF

# Take the synthesis stages as hints
cp -r "$STAGES_DIR" "$work/stages"

# Write the job
# Two clocks make the guards against pulses on clocks and crossings unusable, so control_rule is off and the
# crossings are left to the crossing check. Scan shift is held off, as in functional mode.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/$top.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
threads: $THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove
echo "equivalence: eqcheck in $work, at most $EQUIV_WALL_S s"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
cd "$root"
case $status in
    0) echo "equivalence: PASS, $netlist equals the RTL" ;;
    1) echo "equivalence: FAIL, $netlist differs from the RTL" ;;
    2) echo "equivalence: FAIL, no answer within the budget" ;;
    *) echo "equivalence: FAIL, eqcheck exited $status" ;;
esac
exit $status
