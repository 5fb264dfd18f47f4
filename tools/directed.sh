#!/bin/sh
# Runs tests/directed/directed_tb.sv in poppy on one file list
# tools/directed.sh FILE_LIST CASE LOG
set -u
cd "$(dirname "$0")/.."

list=$1
case_name=$2
log=$3

[ -f "$list" ] || { echo "directed: FAIL no file list $list"; exit 2; }
mkdir -p "$(dirname "$log")" || exit 2
"${POPPY:-poppy}" sim -f "$list" tests/directed/directed_tb.sv --top directed_tb \
  --timescale 1ps/1ps --seed 1 --threads 2 --build-threads 2 +case="$case_name" > "$log" 2>&1
status=$?

# error lines, restated for tests/directed/run.py
errors=$(sed -n 's/^ERROR: /directed_error: /p' "$log")
[ -z "$errors" ] || printf '%s\n' "$errors" >> "$log"
exit $status
