#!/bin/sh
# Scan flush of a stitched netlist in poppy, from the chain report
# tools/scan_flush.sh [--seed N] [--out DIR] NETLIST REPORT
set -u
cd "$(dirname "$0")/.."

seed=1
out=build/scan_flush/run
while [ $# -gt 2 ]; do
  case $1 in
    --seed) seed=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "scan_flush: FAIL unknown option $1"; exit 2 ;;
  esac
done
if [ $# -ne 2 ]; then
  echo "scan_flush: FAIL give the netlist and the chain report"
  exit 2
fi
netlist=$1
report=$2

for file in "$netlist" "$report"; do
  if [ ! -f "$file" ]; then
    echo "scan_flush: FAIL no file $file"
    exit 1
  fi
done

models=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
rm -rf "$out"
mkdir -p "$out"

# The trace result is kept, and the bench is simulated even when the trace
# fails, so that a broken netlist is seen to fail in simulation as well.
python3 scripts/scan_flush.py --netlist "$netlist" --report "$report" --out "$out" \
  --models "$models" --seed "$seed" > "$out/trace.log" 2>&1
trace=$?
if [ ! -f "$out/scan_flush_tb.sv" ]; then
  echo "scan_flush: FAIL no testbench written, $(tail -n 1 "$out/trace.log")"
  exit 1
fi
chains=$(sed -n 's/^chains \([0-9]*\)$/\1/p' "$out/chains.txt")

"${POPPY:-poppy}" sim -f "$out/files.f" "$out/scan_flush_tb.sv" --top scan_flush_tb \
  --timescale 1ps/1ps -nospecify --seed "$seed" --threads 4 > "$out/sim.log" 2>&1
status=$?

summary=$(grep -E '^scan_flush_tb: [0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
errors=$(grep -c '^ERROR' "$out/sim.log")
if [ $trace -eq 0 ] && [ $status -eq 0 ] && [ "$errors" -eq 0 ] &&
   [ -n "$chains" ] && [ "$summary" = "scan_flush_tb: $chains passed, 0 failed" ]; then
  echo "scan_flush: PASS $chains chains traced and flushed, $(tail -n 1 "$out/chains.txt"), log $out/sim.log"
  exit 0
fi
echo "scan_flush: FAIL trace exit $trace, simulation exit $status, ${summary:-no summary}, $errors errors, logs in $out"
grep -h -m 5 -e '^scan_flush: chain' -e '^scan_flush: [0-9]' "$out/trace.log" >&2
grep -m 5 '^ERROR' "$out/sim.log" >&2
exit 1
