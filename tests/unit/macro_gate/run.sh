#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/macro_gate/unit}
mkdir -p "$build"
rm -f "$build/run.log"

track_store_ram=$root/rtl/track_store_ram.sv
histogram_ram=$root/rtl/histogram_ram.sv

# A wrapper file given as the argument is built in place of the rtl/ file
# that holds the module of the same name.
if [ -n "$1" ]; then
  module=$(sed -n 's/^module \([a-z_]*\).*/\1/p' "$1")
  case "$module" in
    track_store_ram) track_store_ram=$1 ;;
    histogram_ram) histogram_ram=$1 ;;
    *) echo "ERROR $1 holds neither track_store_ram nor histogram_ram"; exit 1 ;;
  esac
fi

verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module macro_gate_tb --Mdir "$build" -o macro_gate_tb \
  "$root/tb/macros/fakeregfile_32x46.v" "$root/tb/macros/fakeregfile_64x64.v" \
  "$root/tests/unit/ICGx1_ASAP7_75t_R.sv" "$root/rtl/clock_gate.sv" \
  "$track_store_ram" "$histogram_ram" \
  "$root/tests/unit/macro_gate/gated_ram_bench.sv" "$root/tests/unit/macro_gate/macro_gate_tb.sv" \
  > "$build/build.log" 2>&1 || { echo "ERROR the Verilator build failed, see $build/build.log"; exit 1; }

timeout 60 "$build/macro_gate_tb" +verilator+seed+${SEED:-1} +verilator+quiet > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
[ -z "$status" ] && [ "$(tail -n 1 "$build/run.log")" = "BENCH PASS" ]
