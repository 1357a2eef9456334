#!/usr/bin/env bash
# Sign-off of the built design: the command, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff-steps
mkdir -p "$logs"
source scripts/steps.sh

# SIGN-OFF COMMAND
# Release 1.0.1 and the 1.1 ECO are judged side by side. SIGNOFF OPEN exits
# 0, so the verdict line is read as well.
signoff_verdict() {
  signoff run "$1" -j 6 --out "$2" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PASS"
}

start_step signoff signoff_verdict signoff/vertex_finder.toml build/signoff/vertex_finder
run_step signoff-eco signoff_verdict signoff/vertex_finder_eco.toml build/signoff/vertex_finder_eco
finish_step signoff

# OWN CHECKS, RELEASE 1.0.1
base=build/vertex_finder
run_step scan make check-scan SCAN_DB=$base/6_final.odb
run_step reset-x make check-reset-x
run_step slvt make check-slvt SLVT_DB=$base/6_final.odb
run_step skew make check-skew SKEW_DB=$base/6_final.odb \
  SPEF_SLOW=$base/6_final_slow.spef SPEF_FAST=$base/6_final_fast.spef
run_step top-layer make check-top-layer
run_step views make check-views
run_step figures make check-figures
run_step power-sources make check-power-sources
run_step floorplan make check-floorplan CHECK_DB=$base/6_final.odb
run_step own-fails make check-own-fails

# OWN CHECKS, RELEASE 1.1
# The ECO's folder has its own platform, variables and views. The floorplan
# is held to the frozen design's start, and the four-state simulation runs
# on the patched files.
eco=build/vertex_finder_eco
eco_make() {
  make "$@" BUILD=$eco RELEASE_ECO=1
}
patched=()
for file in $(sed -n 's|^+++ b/\(rtl/.*\.sv\)$|\1|p' eco/vertex_finder_1.1_*.patch); do
  patched+=(--replace "$eco/source/$file")
done
run_step eco-scan eco_make check-scan SCAN_DB=$eco/6_final.odb
run_step eco-reset-x timeout 900 scripts/four_state_reset_sim --work $eco/checks/reset_x --id 56545802 "${patched[@]}"
run_step eco-slvt eco_make check-slvt SLVT_DB=$eco/6_final.odb
run_step eco-skew eco_make check-skew SKEW_DB=$eco/6_final.odb \
  SPEF_SLOW=$eco/6_final_slow.spef SPEF_FAST=$eco/6_final_fast.spef
run_step eco-top-layer eco_make check-top-layer
run_step eco-views eco_make check-views
run_step eco-figures eco_make check-figures
run_step eco-floorplan make check-floorplan CHECK_DB=$eco/6_final.odb
run_step eco-except make check-eco-except
run_step eco-counters make check-eco-counters

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
