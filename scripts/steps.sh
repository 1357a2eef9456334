# Step runner of scripts/ci.sh and scripts/signoff.sh. Each step writes its
# own log in $logs, and the counts decide the caller's exit status.
passed=0
failed=0

report_step() {
  local name=$1
  local status=$2
  if [ "$status" = 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $logs/$name.log)"
    tail -n 20 "$logs/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

run_step() {
  local name=$1
  shift
  "$@" > "$logs/$name.log" 2>&1
  report_step "$name" $?
}

# A step in the background leaves its status in a file, which finish_step
# reads once the step has ended.
start_step() {
  local name=$1
  shift
  ( "$@" > "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.status" ) &
  eval "job_${name//-/_}=$!"
}

finish_step() {
  local name=$1
  local job
  eval "job=\$job_${name//-/_}"
  wait "$job"
  report_step "$name" "$(cat "$logs/$name.status" 2>/dev/null || echo 1)"
}
