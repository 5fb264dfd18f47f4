#!/bin/sh
# Proof that two single-output cones of an ECO cut are equal, in eqcheck
# tools/eco_prove.sh DIR   (DIR/in/golden.v and DIR/in/candidate.v, module cone)
# Exit 0 equal, 1 different, 2 no answer.
set -u
dir=$(realpath "$1")
cd "$dir" || exit 2
eqcheck in/golden.v in/candidate.v --top cone --threads 1 --wall 120 --report report.txt > log.txt 2>&1
status=$?
case $status in
  0|1) exit $status ;;
  *) exit 2 ;;
esac
