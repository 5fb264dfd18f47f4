#!/bin/sh
# Coverage of the ECO1 lines over every run of the patched testbench
# Usage: eco/eco1/coverage.sh [WORK]   (default build/eco1/coverage)
set -e
cd "$(dirname "$0")/../.."
root=$(pwd)
work=${1:-build/eco1/coverage}

rm -rf "$work"
mkdir -p "$work/src" "$work/data"
cp -r rtl tb model "$work/src/"
for patch in eco/eco1/*.patch; do
  patch -p1 -s -d "$work/src" < "$patch"
done

# expression coverage is left out because it evaluates the bench's short-circuited random
# draws, which changes the runs' random sequences
rtl="$work/src/rtl/biskra_pkg.sv $(ls "$work"/src/rtl/*.sv | grep -v biskra_pkg.sv)"
models="sim/ICGx2_ASAP7_75t_L.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v"
bench="$work/src/tb/biskra_tb_if.sv $work/src/tb/biskra_tb_pkg.sv $work/src/tb/biskra_cpe_tests.sv $work/src/tb/biskra_cpe_tb.sv"
verilator --binary --timing --coverage-line --coverage-toggle -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -j 4 --top-module biskra_cpe_tb -Mdir "$work/obj" $models $rtl $bench \
  > "$work/build.log" 2>&1

status=0
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$work/runs"
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  "$work/obj/Vbiskra_cpe_tb" $run +period_ns=0.943 +verilator+coverage+file+"$work/data/$name.dat" \
    > "$work/$name.log" 2>&1 || true
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/$name.log" | tail -1)
  printf '%-24s %s\n' "$name" "${verdict:-NO VERDICT}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done < "$work/runs"

verilator_coverage --write "$work/merged.dat" "$work"/data/*.dat
python3 eco/eco1/new_line_coverage.py "$work/merged.dat" --patch eco/eco1/rtl.patch || status=1
exit $status
