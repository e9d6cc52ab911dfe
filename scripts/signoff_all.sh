#!/usr/bin/env bash
# The whole sign-off run and the project's own target scripts on the built design, each with its log under
# build/signoff-all, ending on one line per step and a closing verdict. Every step runs, whatever the others gave.
set -u
jobs=${NUM_CORES:-8}
record=${RECORD:-build/signoff-all/targets.csv}
mkdir -p build/signoff-all
rm -f "$record"
failed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/signoff-all/$name.log" 2>&1; then
    echo "signoff-all: $name passed in $((SECONDS - start)) s"
  else
    echo "signoff-all: $name FAILED in $((SECONDS - start)) s, log build/signoff-all/$name.log"
    failed+=("$name")
  fi
}

step signoff signoff run signoff/msch.toml -j "$jobs" --record --out build/signoff/msch
grep -E "^SIGNOFF " build/signoff-all/signoff.log || true
step targets make targets RECORD="$record" NUM_CORES="$jobs"
step idle-power make idle-power RECORD="$record" NUM_CORES="$jobs"
step scan-flush make scan-flush scan-flush-self-test
step reset-sim make reset-sim

if [ ${#failed[@]} -eq 0 ]; then
  echo "signoff-all: every step passed"
else
  echo "signoff-all: failed: ${failed[*]}"
  exit 1
fi
