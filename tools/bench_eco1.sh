#!/bin/sh
# Run the testbench of a patched ECO1 copy in the simulator, four-state, from the repository root.
# Usage: tools/bench_eco1.sh [-s SOURCE] [-o OUT] [TEST...]
#   SOURCE holds rtl/ and tb/ (default build/eco1/src, from make eco1-sources), OUT the logs
#   (default build/eco1/tb). TEST as in tools/bench.sh; the default is every run of design.json.
set -e
cd "$(dirname "$0")/.."

source=build/eco1/src
out=build/eco1/tb
while getopts s:o: option; do
  case $option in
    s) source=$OPTARG ;;
    o) out=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ ! -f "$source/rtl/biskra_pkg.sv" ] || [ ! -f "$source/tb/biskra_cpe_tb.sv" ]; then
  echo "bench_eco1: no patched sources in $source" >&2
  exit 2
fi
mkdir -p "$out/logs"

rtl="$source/rtl/biskra_pkg.sv $(ls "$source"/rtl/*.sv | grep -v biskra_pkg.sv)"
models="sim/ICGx2_ASAP7_75t_L.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v"
bench="$source/tb/biskra_tb_if.sv $source/tb/biskra_tb_pkg.sv $source/tb/biskra_cpe_tests.sv $source/tb/biskra_cpe_tb.sv"

if [ $# -eq 0 ]; then
  set -- "test=uniform" "test=virus" "test=widths seed=3" "test=stalls seed=4" \
         "test=skew seed=5" "test=latency" "test=core_reset seed=7" \
         "test=apb_reset seed=8" "test=apb seed=9" "test=errors seed=10" \
         "test=random seed=11" "test=random seed=12"
fi

# A run that does not end within five minutes counts as hung and has no verdict.
status=0
for run in "$@"; do
  args=""
  for word in $run; do
    args="$args +$word"
  done
  name=$(echo "$run" | tr ' ' ',')
  start=$(date +%s.%N)
  timeout 300 poppy sim --top biskra_cpe_tb --threads 4 -I"$source/tb" $models $rtl $bench $args \
    +period_ns=0.943 > "$out/logs/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/logs/$name.log" | tail -1)
  figure=$(grep "^FIGURE" "$out/logs/$name.log" | tr '\n' ' ')
  printf '%-28s %6.2f s  %s %s\n' "$name" "$(echo "$end - $start" | bc)" "${verdict:-NO VERDICT}" "$figure"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
