#!/usr/bin/env bash
# Sign-off of the built design: the command, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff-steps
mkdir -p "$logs"
source scripts/steps.sh

# SIGN-OFF COMMAND
# SIGNOFF OPEN exits 0, so the verdict line is read as well.
signoff_verdict() {
  signoff run "$1" -j 6 --out "$2" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PASS"
}

start_step signoff signoff_verdict signoff/vertex_finder.toml build/signoff/vertex_finder
finish_step signoff

# OWN CHECKS
base=build/vertex_finder
run_step scan make check-scan SCAN_DB=$base/6_final.odb
run_step reset-x make check-reset-x
run_step slvt make check-slvt SLVT_DB=$base/6_final.odb
run_step skew make check-skew SKEW_DB=$base/6_final.odb \
  SPEF_SLOW=$base/6_final_slow.spef SPEF_FAST=$base/6_final_fast.spef
run_step top-layer make check-top-layer
run_step views make check-views
run_step figures make check-figures
run_step power make report-power
run_step power-sources make check-power-sources
run_step floorplan make check-floorplan CHECK_DB=$base/6_final.odb
run_step own-fails make check-own-fails
run_step counters make check-counters
run_step status-reset make check-status-reset

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
