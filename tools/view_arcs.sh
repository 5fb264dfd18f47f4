#!/bin/sh
# Times the finished block flat in laypnr, one corner a session, and compares
# the timing models with it (tests/views/compare_arcs.py)
# tools/view_arcs.sh WORK_DIR DATABASE SLOW_MODEL FAST_MODEL
set -eu

work=$1
database=$2
slow_model=$3
fast_model=$4
threads=${THREADS:-4}
ports=${PORTS:-"m_axi_rdata[0] credit_core[0] credit_valid credit_ready line_valid m_axi_araddr[5] scan_out[35] line_ready m_axi_arready apb_pwdata[0] apb_psel apb_prdata[0] apb_pready"}
mkdir -p "$work"

for corner in slow fast; do
  for conditions in model signoff; do
    VIEW_CORNER=$corner CONDITIONS=$conditions INPUT=$database PORTS=$ports \
      OUT="$work/flat_${corner}_$conditions.txt" SDC_FILE=constraints/func.sdc \
      laypnr -no_init -no_splash -threads "$threads" -exit \
      -log "$work/flat_${corner}_$conditions.log" tests/views/flat_arcs.tcl > /dev/null
  done
done

python3 tests/views/compare_arcs.py --config signoff/biskra_cpe.toml \
  --corner slow "$slow_model" "$work/flat_slow_model.txt" "$work/flat_slow_signoff.txt" \
  --corner fast "$fast_model" "$work/flat_fast_model.txt" "$work/flat_fast_signoff.txt"
