#!/bin/sh
# Runs the mutants of the CREDIT_ERROR clear against the testbench
# Usage: tests/credit_clear/mutants/run.sh [-w WORK] [MUTANT.patch...]   (default build/credit_clear/mutants, every patch here)
set -e
cd "$(dirname "$0")/../../.."
root=$(pwd)

work=build/credit_clear/mutants
while getopts w: option; do
  case $option in
    w) work=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -eq 0 ]; then
  set -- tests/credit_clear/mutants/*.patch
fi

runs="test=errors,seed=10 test=apb_reset,seed=8 test=apb,seed=9"

# unmutated copy of the checkout's sources
rm -rf "$work"
mkdir -p "$work/base"
cp -r rtl tb model "$work/base/"

# a run that ends without the bench's first note did not build
judge() {
  log="$1/logs/$2.log"
  if grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo pass
  elif grep -q " ns test " "$log"; then
    echo fail
  else
    echo broken
  fi
}

bench() {
  tools/bench.sh -s "$1" -o "$2" "$(echo "$3" | tr ',' ' ')" > /dev/null || true
}

for run in $runs; do
  bench "$work/base" "$work/base" "$run"
  if [ "$(judge "$work/base" "$run")" != pass ]; then
    echo "unmutated copy fails $run, see $work/base/logs/$run.log"
    exit 2
  fi
done

status=0
for mutant in "$@"; do
  name=$(basename "$mutant" .patch)
  copy="$work/$name"
  rm -rf "$copy"
  cp -r "$work/base" "$copy"
  rm -rf "$copy/logs"
  case $mutant in
    /*) path=$mutant ;;
    *) path=$root/$mutant ;;
  esac
  if ! patch -p1 -s -d "$copy" < "$path" > "$copy/patch.log" 2>&1; then
    printf '%-32s ERROR, does not apply\n' "$name"
    status=1
    continue
  fi
  if diff -r -q "$work/base/rtl" "$copy/rtl" > /dev/null; then
    printf '%-32s ERROR, changes no RTL file\n' "$name"
    status=1
    continue
  fi

  verdict=SURVIVED
  for run in $runs; do
    bench "$copy" "$copy" "$run"
    result=$(judge "$copy" "$run")
    if [ "$result" = fail ]; then
      verdict="caught by $run"
      break
    elif [ "$result" = broken ]; then
      verdict="ERROR, did not build ($copy/logs/$run.log)"
      break
    fi
  done
  printf '%-32s %s\n' "$name" "$verdict"
  case $verdict in
    caught*) rm -rf "$copy/rtl" "$copy/tb" "$copy/model" ;;
    *) status=1 ;;
  esac
done
exit $status
