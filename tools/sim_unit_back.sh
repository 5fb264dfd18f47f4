#!/bin/sh
# Runs the back-half unit testbench in poppy; extra arguments pass through
# (for example -G LANES=6, -G SEED=7 or +corrupt)
set -eu
cd "$(dirname "$0")/.."
exec "${POPPY:-poppy}" sim -f tests/unit/back/back.f --top tb_back --threads 4 "$@"
