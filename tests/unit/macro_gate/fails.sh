#!/bin/sh
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/macro_gate/fails}
mkdir -p "$build"

cases=$(ls "$root"/tests/cases/macro_gate_*.sv 2>/dev/null)
[ -n "$cases" ] || { echo "ERROR no macro_gate cases in tests/cases"; exit 1; }

# Every case is a wrapper with a clock gate fault. The bench must fail on
# each with an error line of its own, not on a build or tool failure.
status=0
for case in $cases; do
  name=$(basename "$case" .sv)
  if BUILD_DIR="$build/$name" sh "$root/tests/unit/macro_gate/run.sh" "$case" > "$build/$name.log" 2>&1; then
    echo "$name: ERROR the bench passed a faulty wrapper"
    status=1
  elif ! grep -q '^ERROR' "$build/$name/run.log" 2>/dev/null; then
    echo "$name: ERROR the bench stopped without a finding, see $build/$name.log"
    status=1
  else
    grep -m 1 '^ERROR' "$build/$name/run.log" | sed "s/^/$name: /"
    grep ' mismatches, ' "$build/$name/run.log" | grep -v ' 0 edge and 0 data' | sed "s/^/$name: /"
  fi
done
exit $status
