#!/bin/sh
# Crossing run: the reset tests with the mclk copy of fclk_rst_n one edge late and every command FIFO checked.
# Takes the kit cell models of the bench that `signoff run signoff/msch.toml --only design,bench` builds ($1).
cd "$(dirname "$0")/.." || exit 1
models=${1:-build/signoff/msch/bench/models.sv}
out=${2:-build/crossing}
threads=${NUM_CORES:-2}
[ -r "$models" ] || { echo "crossing: no cell models at $models"; exit 1; }
command -v verilator >/dev/null || { echo "crossing: verilator not found"; exit 1; }
mkdir -p "$out" || exit 1

# design and bench files, with the synchronizer model and the FIFO check
files=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))
') || { echo "crossing: design.json unreadable"; exit 1; }
files=$(echo "$files" | sed 's#rtl/msch_sync.sv#tb/msch_sync_late.sv#')
case "$files" in *tb/msch_sync_late.sv*) ;; *) echo "crossing: rtl/msch_sync.sv not in design.json"; exit 1 ;; esac

build() {
  TMPDIR=/tmp verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --binary --build -j "$threads" --Mdir "$1" --prefix Vbench --top-module msch_tb \
    -o bench --x-initial unique --x-assign unique -Itb "$models" $2 tb/msch_fifo_check.sv > "$1.log" 2>&1 \
    || { echo "crossing: build in $1 failed, see $1.log"; exit 1; }
}

# expect PASS, or a failure whose text matches $3
run() {
  output=$(timeout 120 "$1/bench" +verilator+seed+1 $2 +late_sync=u_fclk_up_sync +period_ns=1.111 2>&1)
  verdict=$(printf '%s\n' "$output" | grep -E '^BENCH (PASS|FAIL)$' | tail -1)
  if [ "$3" = PASS ]; then
    [ "$verdict" = "BENCH PASS" ] && { echo "ok   $2: passes"; return 0; }
  elif [ "$verdict" = "BENCH FAIL" ] && printf '%s\n' "$output" | grep '^FAIL' | grep -q "$3"; then
    echo "ok   $2: $(printf '%s\n' "$output" | grep -m1 '^FAIL')"
    return 0
  fi
  echo "FAIL $2: expected $3, got '${verdict:-no verdict}'"
  printf '%s\n' "$output" | grep -m3 '^FAIL'
  return 1
}

status=0
build "$out/rtl" "$files"
run "$out/rtl" "+test=reset +reset=fclk" PASS || status=1
run "$out/rtl" "+test=reset +reset=mclk" PASS || status=1

# self-test: the write pointer cleared at the FIFO's own reset
rm -rf "$out/bad_tree"
mkdir -p "$out/bad_tree" && cp -r rtl "$out/bad_tree/rtl" || exit 1
patch -s -d "$out/bad_tree" -p1 < tests/cases/crossing_fifo_clear_at_reset.patch || { echo "crossing: bad case does not apply"; exit 1; }
build "$out/bad" "$(echo "$files" | sed "s#rtl/msch_async_fifo.sv#$out/bad_tree/rtl/msch_async_fifo.sv#")"
run "$out/bad" "+test=reset +reset=fclk" "never written" || status=1

[ $status -eq 0 ] && echo "crossing: 3 runs as expected" || echo "crossing: FAILED"
exit $status
