#!/bin/sh
# Proves a netlist, or a placed database with scan, equal to the RTL
# tools/eqcheck.sh WORK_DIR NETLIST|DATABASE STAGES_DIR TOP SOURCE...
# Liberty files come from $LIBERTY.
set -eu

work=$(realpath -m "$1")
design=$2
stages=$3
top=$4
shift 4

# eqcheck refuses links and inputs in its own folder, so the inputs go one
# folder below the real path.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Placed database
# The netlist is written from a copy, so a layout run that rewrites the
# database meanwhile cannot mix two states. The scan outputs are tied low in
# the RTL and driven by the chains in the layout, so they leave both sides.
# Scan flops stay and are read through scan_en held low. Tap cells have no
# pins and are dropped.
remove=""
case $design in
  *.odb)
    cp "$design" "$work/in/design.odb"
    cat > "$work/in/write_netlist.tcl" <<TCL
read_db $work/in/design.odb
write_verilog $work/in/placed.v
TCL
    "${LAYPNR:-laypnr}" -no_init -no_splash -threads 4 -exit "$work/in/write_netlist.tcl"
    sed -z \
      -e 's/\n *scan_out,//' \
      -e 's/,\n *scan_out)/)/' \
      -e 's/\n *output \[[0-9]*:0\] scan_out;//' \
      -e 's/\.\([A-Z]*\)(scan_out\[[0-9]*\])/.\1()/g' \
      -e 's/\n *TAPCELL_ASAP7_75t_[A-Z]* [^ ]* ();//g' \
      "$work/in/placed.v" > "$work/in/netlist.v"
    if grep -q 'scan_out[[;)]' "$work/in/netlist.v"; then
      echo "eqcheck.sh: scan_out is still connected in $work/in/netlist.v" >&2
      exit 1
    fi
    remove="--remove-port scan_out"
    ;;
  *)
    cp "$design" "$work/in/netlist.v"
    ;;
esac

# Reference
libs=""
for lib in $LIBERTY; do
  libs="$libs --lib $lib"
done
"${GATESYN:-gatesyn}" ref --top "$top" $libs $remove --threads 4 \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Job
# Registers are free under mode settled: both designs start from any state
# and must agree after the default settle of four ticks. Mode replace from the
# reset never closed (most data registers have no reset), and a paired job
# left thousands of registers behind the clock gates without a partner.
# Both clocks are listed, so the control rule is off and crossings are not
# checked here.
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
mode: settled
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 900
threads: 4
JOB

cd "$work"
"${EQCHECK:-eqcheck}" --config job.yaml
