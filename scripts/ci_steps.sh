#!/usr/bin/env bash
# Runs the CI steps, each with its log under build/ci, and ends on one closing line.
set -u
mkdir -p build/ci
passed=0
failed=0

report() {
  local name=$1
  local status=$2
  local seconds=$3
  local log=build/ci/$name.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $seconds s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED in $seconds s; last lines of $log:"
    tail -25 "$log"
  fi
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF |^selftest: |^bench-mutants: |^caught |^SURVIVED " "$log" || true
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name: $*"
  "$@" > "build/ci/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# Core split. The function checks need only the sources, so they run in the
# background beside the flow steps, on a quarter of the cores.
cores=${NUM_CORES:-8}
function_jobs=${CI_FUNCTION_JOBS:-$((cores / 4 > 2 ? cores / 4 : 2))}
flow_jobs=$((cores - function_jobs > 1 ? cores - function_jobs : 1))
checks=${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}
function_out=build/signoff/ci-function

# Function checks, then the bench's own fault cases on the bench they built
rm -f build/ci/function.result build/ci/bench-selftest.result build/ci/bench-mutants.result \
  build/ci/bench-mutants-self-test.result
echo "ci: function: signoff run --only $checks -j $function_jobs, in the background"
echo "ci: bench-selftest: tb/selftest.sh, after the function checks"
echo "ci: bench-mutants, bench-mutants-self-test: the bench on one-line RTL changes it must catch, after the self-test"
(
  start=$SECONDS
  signoff run signoff/msch.toml -j "$function_jobs" --only "$checks" --out "$function_out" > build/ci/function.log 2>&1
  echo "$? $((SECONDS - start))" > build/ci/function.result
  start=$SECONDS
  tb/selftest.sh "$function_out/bench/obj/bench" > build/ci/bench-selftest.log 2>&1
  echo "$? $((SECONDS - start))" > build/ci/bench-selftest.result
  for name in bench-mutants bench-mutants-self-test; do
    start=$SECONDS
    make "$name" NUM_CORES="$function_jobs" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.result"
  done
) &
background=$!
trap 'kill "$background" 2>/dev/null' INT TERM

# Flow steps, after the self-test of the stamps that keep the flow's results between runs
step flow-stamps python3 scripts/flow_stamps.py self-test
step eco-clock tclsh scripts/eco_clock_self_test.tcl
step macro-check make macro-check-self-test
step global-place make global-place NUM_CORES="$flow_jobs"
step floorplan-check make global-place-check NUM_CORES="$flow_jobs"
step early make global-place-early NUM_CORES="$flow_jobs"

# Background results; a missing result counts as a failure
wait "$background"
for name in function bench-selftest bench-mutants bench-mutants-self-test; do
  if [ -r "build/ci/$name.result" ]; then
    read -r status seconds < "build/ci/$name.result"
  else
    status=1
    seconds=0
    echo "ci: $name left no result" >> "build/ci/$name.log"
  fi
  report "$name" "$status" "$seconds"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
