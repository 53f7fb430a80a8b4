#!/usr/bin/env bash
# Each step runs even when an earlier one failed, so that one landing shows
# every failure. A step that cannot run counts as failed.
set -u
configs=${CI_CONFIGS:-dbf dbf_eco1 dbf_eco2 dbf_r2 dbf_eco2_r2}
results=build/ci
rm -rf "$results"
mkdir -p "$results"

# STEPS
# A step writes its output to its own log and its verdict and time to a
# result file. The steps of both configurations run side by side, so only
# the end of each step is printed as it happens, and the logs follow in
# order once every step has ended.
step() {
  local name=$1
  shift
  local log=$results/$name.log
  local start=$SECONDS
  local verdict=passed
  echo "=== $name: $*" > "$log"
  "$@" >> "$log" 2>&1 || verdict=FAILED
  echo "$verdict $((SECONDS - start))" > "$results/$name.result"
  echo "=== $name $verdict in $((SECONDS - start)) s" | tee -a "$log"
  [ "$verdict" = passed ]
}

# LAYOUT OF ONE CONFIGURATION
# The flow keeps its pinned thread count, so its layout is the one that a
# release run makes. Early sign-off and equivalence both read the last
# database and run side by side. The derivative stops after the clock tree:
# its routing and ECO take over half an hour at the pinned thread count, run
# the product's scripts with its own settings, and are rebuilt by make
# signoff.
last_stage() {
  case $1 in
    dbf_r2) echo cts ;;
    *) echo eco ;;
  esac
}

layout() {
  local config=$1
  local stage
  stage=$(last_stage "$config")
  local base=""
  if [ "$config" = dbf ] && [[ " $configs " == *" dbf_eco"* ]]; then
    base=gds
  fi
  step "$config-flow" make DBF_CONFIG="$config" CI_LAST_STAGE="$stage" ci-flow $base
  step "$config-flow-gate" make DBF_CONFIG="$config" CI_LAST_STAGE="$stage" flow-gate
  step "$config-floorplan-check" make DBF_CONFIG="$config" check-floorplan
  step "$config-early" make DBF_CONFIG="$config" early &
  step "$config-equivalence" make DBF_CONFIG="$config" equivalence
  wait
}

# REVISION
# A revision is patched and synthesized first, since its function step
# reads the same patched copy and two makes would write it at once. Its
# layout waits for the flow step of the layout below it, so that no two
# makes update that layout's stamps at once. The product's base layers must
# match the released digest. The delivered revisions, eco2 and eco2_r2, run
# coverage and mutants on their patched RTL; eco1, which eco2 is made on,
# runs the bench. eco2_r2 is made on the derivative's final layout, which CI
# does not build, so its layout is left to make signoff.
revision_base() {
  case $1 in
    dbf_eco1) echo dbf ;;
    dbf_eco2) echo dbf_eco1 ;;
    *) echo "" ;;
  esac
}

revision() {
  local config=$1
  local base
  base=$(revision_base "$config")
  local target=function
  if [ "$config" = dbf_eco1 ]; then
    target=bench
  fi
  step "$config-synthesis" make DBF_CONFIG="$config" synth
  step "$config-function" nice -n 10 make DBF_CONFIG="$config" "$target" &
  if [ -z "$base" ]; then
    wait
    return
  fi
  while [ ! -s "$results/$base-flow.result" ]; do
    sleep 10
  done
  step "$config-flow" make DBF_CONFIG="$config" ci-flow
  step "$config-flow-gate" make DBF_CONFIG="$config" flow-gate
  step "$config-floorplan-check" make DBF_CONFIG="$config" check-floorplan
  step "$config-equivalence" make DBF_CONFIG="$config" equivalence
  wait
}

# FUNCTION AND LAYOUT OF EVERY CONFIGURATION SIDE BY SIDE
# The function steps would take every core, so they run at a lower
# priority and fill what the flows, the longest path, leave idle.
start=$SECONDS
for config in $configs; do
  case $config in
    dbf_eco*)
      revision "$config" &
      ;;
    *)
      step "$config-function" nice -n 10 make DBF_CONFIG="$config" "${CI_FUNCTION_TARGET:-function}" &
      layout "$config" &
      ;;
  esac
done
wait

# RESULTS
# A step without a result file did not finish, which fails.
passed=0
failed=0
failures=""
summary=""
for config in $configs; do
  case $config in
    dbf_eco*_r2) names="function synthesis" ;;
    dbf_eco*) names="function synthesis flow flow-gate floorplan-check equivalence" ;;
    *) names="function flow flow-gate floorplan-check early equivalence" ;;
  esac
  for name in $names; do
    name=$config-$name
    echo
    if [ -f "$results/$name.log" ]; then
      cat "$results/$name.log"
    fi
    if [ -s "$results/$name.result" ]; then
      read -r verdict seconds < "$results/$name.result"
    else
      verdict="FAILED (no result)"
      seconds="-"
    fi
    if [ "$verdict" = passed ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures="$failures $name"
    fi
    summary+=$(printf '%-28s %-20s %6s s' "$name" "$verdict" "$seconds")$'\n'
  done
done

echo
printf '%s' "$summary"
echo "whole run $((SECONDS - start)) s"
echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
