#!/usr/bin/env bash
# Each step runs even when an earlier one failed, so that one landing shows
# every failure. A step that cannot run counts as failed.
set -u
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# FUNCTION AND LAYOUT SIDE BY SIDE
# The function step runs in the background with its output in a log, which
# is printed once the flow's foreground steps are done. The flow keeps its
# pinned thread count, so its layout is the one that a release run makes.
mkdir -p build
rm -f build/ci-function.log.result build/ci-early.log.result
function_log=build/ci-function.log
( passed=0; failed=0; failures=""
  step function make ${CI_FUNCTION_TARGET:-function} > "$function_log" 2>&1
  echo "$passed $failed$failures" > "$function_log.result" ) &
function_pid=$!

step flow make ci-flow
step flow-gate make flow-gate
step floorplan-check make check-floorplan

# EARLY SIGN-OFF AND EQUIVALENCE SIDE BY SIDE
early_log=build/ci-early.log
( passed=0; failed=0; failures=""
  step early make early > "$early_log" 2>&1
  echo "$passed $failed$failures" > "$early_log.result" ) &
early_pid=$!
step equivalence make equivalence

# RESULTS OF THE BACKGROUND STEPS
# A background step adds its counts from the result file that it wrote. A
# missing result file means that the step did not finish, which fails.
collect() {
  local pid=$1 log=$2 name=$3
  wait "$pid"
  cat "$log"
  if [ -s "$log.result" ]; then
    read -r step_passed step_failed step_failures < "$log.result"
    passed=$((passed + step_passed))
    failed=$((failed + step_failed))
    [ "$step_failed" -gt 0 ] && failures="$failures $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name did not report a result"
  fi
}

collect "$early_pid" "$early_log" early
collect "$function_pid" "$function_log" function

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
