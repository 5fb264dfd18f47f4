#!/bin/sh
# Run the top-level testbench's tests in the simulator from the repository root, four-state.
# Usage: tools/bench.sh [-s SOURCE] [-o OUT] [TEST...]
#   SOURCE holds rtl/ and tb/ (default the checkout), OUT the logs (default build/tb).
#   TEST is one run of the sign-off list, such as "test=widths seed=3"; the default is every run.
set -e
cd "$(dirname "$0")/.."

source=.
out=build/tb
while getopts s:o: option; do
  case $option in
    s) source=$OPTARG ;;
    o) out=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [ ! -f "$source/rtl/biskra_pkg.sv" ] || [ ! -f "$source/tb/biskra_cpe_tb.sv" ]; then
  echo "bench: no RTL and testbench in $source" >&2
  exit 2
fi
mkdir -p "$out/logs"

# design sources: the package first, then every other RTL file, then the macro and cell models
rtl="$source/rtl/biskra_pkg.sv $(ls "$source"/rtl/*.sv | grep -v biskra_pkg.sv)"
models="sim/ICGx2_ASAP7_75t_L.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v"
bench="$source/tb/biskra_tb_if.sv $source/tb/biskra_tb_pkg.sv $source/tb/biskra_cpe_tests.sv $source/tb/biskra_cpe_tb.sv"
period=$(python3 -c 'import json; print([c for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"][0]["period_ns"])')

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
    +period_ns=$period > "$out/logs/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/logs/$name.log" | tail -1)
  figure=$(grep "^FIGURE" "$out/logs/$name.log" | tr '\n' ' ')
  printf '%-28s %6.2f s  %s %s\n' "$name" "$(echo "$end - $start" | bc)" "${verdict:-NO VERDICT}" "$figure"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
