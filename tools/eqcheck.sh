#!/bin/sh
# Proves the synthesized netlist equal to the RTL
# tools/eqcheck.sh WORK_DIR NETLIST STAGES_DIR TOP SOURCE...
# Liberty files come from $LIBERTY.
set -eu

work=$(realpath -m "$1")
netlist=$2
stages=$3
top=$4
shift 4

# eqcheck refuses links and inputs in its own folder, so the inputs go one
# folder below the real path. Both resets are held for eight clocks, which
# covers the two-flop synchronizers, and the test inputs are held low as in
# functional operation.
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

libs=""
for lib in $LIBERTY; do
  libs="$libs --lib $lib"
done
"${GATESYN:-gatesyn}" ref --top "$top" $libs --threads 4 \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

quoted=""
for lib in $LIBERTY; do
  quoted="$quoted${quoted:+, }'$lib'"
done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
reset: {rst_n: 0, presetn: 0}
reset_cycles: 8
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 3000
threads: 4
JOB

cd "$work"
"${EQCHECK:-eqcheck}" --config job.yaml
