#!/usr/bin/env bash
# The whole sign-off run and the project's own target scripts on the built design, each with its log under
# build/signoff-all, ending on one line per step and a closing verdict. Every step runs, whatever the others gave.
# The sign-off run takes most of the time; the project's own steps run one after another beside it, on two cores.
set -u
jobs=${NUM_CORES:-8}
record=${RECORD:-build/signoff-all/targets.csv}
# the flow's work folder, as given to make; every step reads its final database and netlist
flow=${FLOW_WORK:-build/flow}
final=$flow/results/asap7/msch/base/6_final
mkdir -p build/signoff-all
rm -f "$record"
rm -f build/signoff-all/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/signoff-all/$name.log" 2>&1; then
    echo "signoff-all: $name passed in $((SECONDS - start)) s"
    echo pass > "build/signoff-all/$name.status"
  else
    echo "signoff-all: $name FAILED in $((SECONDS - start)) s, log build/signoff-all/$name.log"
    echo fail > "build/signoff-all/$name.status"
  fi
}

steps="signoff targets idle-power scan-flush reset-sim"
step signoff signoff run signoff/msch.toml -D flow="$flow" -j "$jobs" --record --out build/signoff/msch &
background=$!
trap 'kill "$background" 2>/dev/null' INT TERM
step targets make targets ODB="$final.odb" SPEF="$final.spef" RECORD="$record"
step idle-power make idle-power ODB="$final.odb" SPEF="$final.spef" NETLIST="$final.v" RECORD="$record" NUM_CORES=2
step scan-flush make scan-flush scan-flush-self-test NETLIST="$final.v"
step reset-sim make reset-sim NETLIST="$final.v"
wait "$background"
grep -E "^SIGNOFF " build/signoff-all/signoff.log || true

# a step that left no status counts as failed
failed=()
for name in $steps; do
  [ "$(cat "build/signoff-all/$name.status" 2>/dev/null)" = pass ] || failed+=("$name")
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "signoff-all: every step passed"
else
  echo "signoff-all: failed: ${failed[*]}"
  exit 1
fi
