#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
source scripts/steps.sh

# STEPS
# Each step is a name and a command. The sign-off of the function and the flow
# run side by side, since they share nothing but the sources.
run_step model python3 -m unittest discover -s model -p 'test_*.py'
run_step cases python3 tools/gen_cases.py --check
run_step sine-table python3 tools/gen_sine_table.py --check

start_step function signoff run signoff/vertex_finder.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci-function

run_step counters make check-counters
run_step counters-fails make check-counters-fails
run_step status-reset make check-status-reset
run_step status-reset-fails make check-status-reset-fails

run_step flow make ci-flow
run_step early signoff run signoff/vertex_finder.toml --early build/vertex_finder/3_1_placed.odb \
  --out build/signoff/ci-early
run_step unit make unit

finish_step function

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
