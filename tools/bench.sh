#!/bin/sh
# Run the top-level testbench's tests in the simulator from the repository root, four-state.
# Usage: tools/bench.sh [TEST...]   (default: every run of the sign-off list)
set -e
cd "$(dirname "$0")/.."

out=build/tb
mkdir -p "$out/logs"

# design sources: the package first, then every other RTL file, then the macro and cell models
rtl="rtl/biskra_pkg.sv $(ls rtl/*.sv | grep -v biskra_pkg.sv)"
models="sim/ICGx2_ASAP7_75t_L.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v"
bench="tb/biskra_tb_if.sv tb/biskra_tb_pkg.sv tb/biskra_cpe_tests.sv tb/biskra_cpe_tb.sv"

if [ $# -eq 0 ]; then
  set -- "test=uniform" "test=virus" "test=widths seed=3" "test=stalls seed=4" \
         "test=skew seed=5" "test=latency" "test=core_reset seed=7" \
         "test=apb_reset seed=8" "test=apb seed=9" "test=errors seed=10" \
         "test=random seed=11" "test=random seed=12"
fi

status=0
for run in "$@"; do
  args=""
  for word in $run; do
    args="$args +$word"
  done
  name=$(echo "$run" | tr ' ' ',')
  start=$(date +%s.%N)
  poppy sim --top biskra_cpe_tb --threads 4 -Itb $models $rtl $bench $args +period_ns=0.943 \
    > "$out/logs/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/logs/$name.log" | tail -1)
  figure=$(grep "^FIGURE" "$out/logs/$name.log" | tr '\n' ' ')
  printf '%-28s %6.2f s  %s %s\n' "$name" "$(echo "$end - $start" | bc)" "${verdict:-NO VERDICT}" "$figure"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
