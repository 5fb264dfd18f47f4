#!/bin/sh
# Chain flush bench in poppy, on a folder written by scripts/chain_patterns.py bench
# tools/chain_sim.sh [--seed N] DIR
set -u
cd "$(dirname "$0")/.."

seed=1
if [ "${1:-}" = "--seed" ]; then
  seed=$2
  shift 2
fi
if [ $# -ne 1 ]; then
  echo "chain_sim: FAIL give the bench folder"
  exit 2
fi
dir=$1
for file in files.f chain_flush_tb.sv scan_in.mem; do
  if [ ! -f "$dir/$file" ]; then
    echo "chain_sim: FAIL no $dir/$file"
    exit 1
  fi
done

rm -f "$dir/observed.txt"
"${POPPY:-poppy}" sim -f "$dir/files.f" "$dir/chain_flush_tb.sv" --top chain_flush_tb \
  --timescale 1ps/1ps -nospecify --seed "$seed" --threads 4 > "$dir/sim.log" 2>&1
status=$?

done_line=$(grep -E '^chain_flush_tb: [0-9]+ cycles of [0-9]+ chains recorded$' "$dir/sim.log" | tail -n 1)
if [ $status -eq 0 ] && [ -n "$done_line" ] && [ -s "$dir/observed.txt" ]; then
  echo "chain_sim: ran $dir, ${done_line#chain_flush_tb: }"
  exit 0
fi
echo "chain_sim: FAIL simulation exit $status, ${done_line:-no end line}, log $dir/sim.log"
grep -m 5 -i -e '^ERROR' -e 'error' "$dir/sim.log" >&2
exit 1
