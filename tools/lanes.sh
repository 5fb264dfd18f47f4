#!/bin/sh
# Runs the lane-count bench in poppy at each lane count given (default 6 7 8).
# The expected lines come from the reference model and are written to build/lanes/case.
set -eu
cd "$(dirname "$0")/.."

out=build/lanes
python3 tests/lanes/make_case.py --out "$out/case" --seed "${SEED:-1}"

[ $# -gt 0 ] || set -- 6 7 8
status=0
for count in "$@"; do
  log="$out/lanes$count.log"
  "${POPPY:-poppy}" sim -f tests/lanes/lanes.f --top lanes_tb --threads 4 -G LANES="$count" \
    +case="${CASE:-$out/case}" > "$log" 2>&1 || true
  grep -E "^LANES [0-9]+:" "$log" || true
  grep -q "^LANES PASS" "$log" || { echo "LANES $count failed, see $log"; status=1; }
done
exit $status
