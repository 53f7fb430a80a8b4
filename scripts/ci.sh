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

# FUNCTION
step function make ${CI_FUNCTION_TARGET:-function}

# LAYOUT AT FULL SIZE
step flow make ci-flow
step flow-gate make flow-gate
step early make early
step floorplan-check make check-floorplan

# EQUIVALENCE
step equivalence make equivalence

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
