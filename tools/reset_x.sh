#!/bin/sh
# Four-state reset run of tests/reset_x/reset_x_tb.sv in poppy
# tools/reset_x.sh [--seed N] [--inputs x|random|low] [--running-start] [--out DIR] [--netlist NETLIST | FILE_LIST]
set -u
cd "$(dirname "$0")/.."

seed=1
inputs=x
running=0
out=build/reset_x
netlist=""
list=tests/reset_x/rtl.f
while [ $# -gt 0 ]; do
  case $1 in
    --seed) seed=$2; shift 2 ;;
    --inputs) inputs=$2; shift 2 ;;
    --running-start) running=1; shift ;;
    --out) out=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    -*) echo "reset_x: FAIL unknown option $1"; exit 2 ;;
    *) list=$1; shift ;;
  esac
done

fail() {
  echo "reset_x: FAIL $*"
  exit 1
}

case $inputs in
  x|random|low) ;;
  *) echo "reset_x: FAIL --inputs $inputs is not x, random or low"; exit 2 ;;
esac

mkdir -p "$out" || fail "cannot make $out"
extra=""

# RTL list: every file of rtl/ must be on it
if [ -z "$netlist" ] && [ "$list" = tests/reset_x/rtl.f ]; then
  for file in rtl/*.sv; do
    grep -qx "$file" "$list" || fail "$file is missing from $list"
  done
fi

# Netlist: a copy with the LVT and SLVT cells renamed to the kit's RVT models,
# which are the only Verilog views of the platform. The function is the same.
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
  ls "$cells"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $cells"
  mkdir -p "$out/netlist"
  sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$out/netlist/netlist_rvt.v" || fail "cannot copy $netlist"
  list=$out/netlist/netlist.f
  {
    echo "$out/netlist/netlist_rvt.v"
    ls "$cells"/asap7sc7p5t_*_RVT_*.v
    ls "$cells"/empty.v 2> /dev/null
    echo sim/fakeram_256x64.v
    echo sim/fakeregfile_64x64.v
  } > "$list"
  extra="-nospecify"
fi

[ -f "$list" ] || fail "no file list $list"

mode=unknown
if [ $running -eq 1 ]; then
  mode=running
  extra="$extra --two-state=random:$seed --two-state-module biskra_cpe +running_start"
fi

name=$(basename "$list" .f)
log=$out/${name}_${mode}_${inputs}_seed$seed.log
# shellcheck disable=SC2086
"${POPPY:-poppy}" sim -f "$list" tests/reset_x/reset_x_tb.sv --top reset_x_tb \
  --timescale 1ps/1ps --seed "$seed" --threads 4 $extra +inputs=$inputs > "$log" 2>&1
status=$?

summary=$(grep -E '^reset_x_tb: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
errors=$(grep -c '^ERROR' "$log")
if [ $status -eq 0 ] && [ "$summary" = "reset_x_tb: 3 passed, 0 failed" ] && [ "$errors" -eq 0 ]; then
  echo "reset_x: PASS $name, $mode start, $inputs inputs, seed $seed (3 passed, 0 failed), log $log"
  exit 0
fi
echo "reset_x: FAIL $name, $mode start, $inputs inputs, seed $seed, exit $status, ${summary:-no summary}, $errors errors, log $log"
grep -m 5 '^ERROR' "$log" >&2
exit 1
