# Step runner for checks/ci.sh, sourced

CI_LOG_DIR=${CI_LOG_DIR:-build/ci}
mkdir -p "$CI_LOG_DIR"
declare -A step_status=()
declare -A step_job=()
step_order=()

# Steps end side by side, so each block of lines is printed under a lock on the log folder
# to keep blocks from mixing.
announce() {
  (
    flock 9
    cat
  ) 9<"$CI_LOG_DIR"
}

# run_step NAME COMMAND... logs the command to CI_LOG_DIR/NAME.log and prints its verdict
run_step() {
  local name=$1
  shift
  echo "=== $name: $*" | announce
  if "$@" > "$CI_LOG_DIR/$name.log" 2>&1; then
    echo "--- $name passed" | announce
    return 0
  fi
  {
    echo "--- $name FAILED, last lines of $CI_LOG_DIR/$name.log:"
    tail -n 25 "$CI_LOG_DIR/$name.log"
  } | announce
  return 1
}

# Foreground step
step() {
  step_order+=("$1")
  run_step "$@"
  step_status[$1]=$?
}

# Background step, counted once finish has waited for it
start() {
  step_order+=("$1")
  run_step "$@" &
  step_job[$1]=$!
}

finish() {
  local name
  for name in "$@"; do
    wait "${step_job[$name]}"
    step_status[$name]=$?
  done
}

# A step without a recorded status counts as failed.
summary() {
  local name
  local passed=0
  local failed=0
  local failures=()
  for name in "${step_order[@]}"; do
    if [ "${step_status[$name]:-1}" -eq 0 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
  if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
  fi
  echo "ci: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
