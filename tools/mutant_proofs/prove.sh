#!/usr/bin/env bash
# Equivalence proof of one drawn mutant after reset

set -euo pipefail

draw=$1
number=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
export SRAM_DIR=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
export SRAM_MASTER=${SRAM_MASTER:-RM_IHPSG13_1P_256x32_c2_bm_bist}
export PROOF_THREADS=${PROOF_THREADS:-4}
wall=${PROOF_WALL_S:-900}
ticks=${PROOF_RESET_TICKS:-5}

# Work in the real folder, since eqcheck refuses paths through a symbolic link
mkdir -p "$work"
work=$(realpath "$work")
mutated=$(realpath "$draw/mutants/mutated.v")
rm -rf "$work/in/candidate" "$work/report.json" "$work/eqcheck.log" "$work/difference.vcd"
mkdir -p "$work/in/golden" "$work/in/candidate"

# Split the draw into the design and its mutant selector
python3 - "$mutated" "$work/in" "$number" <<'EOF'
import pathlib
import re
import sys

text = pathlib.Path(sys.argv[1]).read_text()
folder = pathlib.Path(sys.argv[2])
number = int(sys.argv[3])
start = text.index("module signoff_select")
width = int(re.search(r"output \[(\d+):0\] on", text[start:])[1]) + 1
if not 0 <= number < width:
    sys.exit(f"mutant proof: the draw has mutants 0 to {width - 1}")
top = re.search(r"^module (\w+)", text, re.M)[1]
design = folder / "design.v"
if not design.exists() or design.read_text() != text[:start]:
    design.write_text(text[:start])
(folder / "top").write_text(top)
(folder / "select_none.v").write_text(f"module signoff_select(output [{width - 1}:0] on);\n  assign on = '0;\nendmodule\n")
(folder / "select_mutant.v").write_text(f"module signoff_select(output [{width - 1}:0] on);\n  assign on = {width}'(1) << {number};\nendmodule\n")
EOF
top=$(cat "$work/in/top")

# Build the golden once for each draw, with every mutant off
sum=$(sha256sum "$work/in/design.v" "$here/synth.tcl" | sha256sum | cut -c1-16)
if [ "$(cat "$work/in/golden/sum" 2>/dev/null)" != "$sum" ]; then
    echo "mutant proof: golden $top, every mutant off"
    rm -rf "$work/in/golden" && mkdir -p "$work/in/golden"
    gatesyn "$here/synth.tcl" "$top" "$work/in/golden/netlist.v" "$work/in/golden/stages" \
        "$work/in/design.v" "$work/in/select_none.v" > "$work/in/golden/synth.log" 2>&1
    echo "$sum" > "$work/in/golden/sum"
fi

# Build the candidate with the one mutant on
echo "mutant proof: candidate $top, mutant $number on"
gatesyn "$here/synth.tcl" "$top" "$work/in/candidate/netlist.v" "$work/in/candidate/stages" \
    "$work/in/design.v" "$work/in/select_mutant.v" > "$work/in/candidate/synth.log" 2>&1

# Write the job
# The checker holds both resets for 4 rounds of core_clk and hclk and one more core_clk tick, so the fabric reset
# lasts the 4 hclk cycles of the specification's minimum reset. Afterwards both resets and both clocks are free,
# so a core reset that goes on for its 12 core_clk cycles is a run of the check too. Every clear comes from a reset
# synchronizer on the flop's own clock, so a flop never takes data at the edge that ends its clear (race: hold).
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden/netlist.v']
  - ['in/candidate/netlist.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$SRAM_DIR/lib/${SRAM_MASTER}_slow_1p08V_125C.lib']
mode: reset
reset: {core_rst_n: 0, hresetn: 0}
reset_cycles: $ticks
settle_on: each_clock
race: hold
clock: ['core_clk', 'hclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/candidate/stages', 'in/golden/stages']
threads: $PROOF_THREADS
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF

# Prove
echo "mutant proof: eqcheck in $work, at most $wall s"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -h "Verdict" "$work/eqcheck.out" | tail -1 || true
case $status in
    0) echo "mutant proof: PASS, mutant $number changes no port after reset ($seconds s)" ;;
    1) echo "mutant proof: FAIL, mutant $number changes a port after reset ($seconds s)" ;;
    2) echo "mutant proof: FAIL, no answer within the budget ($seconds s)" ;;
    *) echo "mutant proof: FAIL, eqcheck exited $status ($seconds s)" ;;
esac
exit $status
