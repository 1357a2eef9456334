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

# The 1.1 ECO's patched sources, with its model, cases and benches.
run_step eco-source make eco-source
start_step eco-function signoff run signoff/vertex_finder_eco.toml --only lock,design,bench -j 2 \
  --out build/signoff/ci-eco
run_step eco-model bash -c 'cd build/vertex_finder_eco/source && python3 -m unittest discover -s model -p "test_*.py"'
run_step eco-cases bash -c 'cd build/vertex_finder_eco/source && python3 tools/gen_cases.py --check'
run_step eco-counters make check-eco-counters
run_step eco-counters-fails make check-eco-counters-fails

run_step flow make ci-flow
run_step early signoff run signoff/vertex_finder.toml --early build/vertex_finder/3_1_placed.odb \
  --out build/signoff/ci-early
run_step unit make unit

finish_step function
finish_step eco-function

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
