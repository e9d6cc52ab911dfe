#!/usr/bin/env bash
# Runs the bench on one-line RTL changes that it must catch, each in a copy of the sources.
#
# usage: tests/mutants/bench_mutants.sh [CASES] [WORK]
#   CASES  lines "file | line as written | line after the change | bench run | text of the expected failure"
#          (default tests/mutants/bench_mutants.txt); the run is named as in the bench's logs, e.g. test=starve
#   WORK   work folder (default build/bench-mutants), emptied first
# NUM_CORES sets the bench's job count. Each change must match exactly one line of its file. The bench is the one
# that `make test` runs (`signoff run --only design,bench`), built from the changed copy. A change is caught when
# that run ends in BENCH FAIL with a FAIL line matching the text; anything else, a missing log included, fails.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${1:-tests/mutants/bench_mutants.txt}
work=${2:-build/bench-mutants}
jobs=${NUM_CORES:-4}
cd "$root" || exit 1
[ -r "$cases" ] || { echo "bench-mutants: no $cases"; exit 1; }
command -v signoff >/dev/null || { echo "bench-mutants: no signoff on PATH"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

status=0
count=0
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  count=$((count + 1))
  IFS='|' read -r file old new run expected <<< "$line"
  trim() { sed 's/^ *//; s/ *$//' <<< "$1"; }
  file=$(trim "$file"); old=$(trim "$old"); new=$(trim "$new"); run=$(trim "$run"); expected=$(trim "$expected")
  name="$count"
  if [ -z "$file" ] || [ -z "$old" ] || [ -z "$run" ] || [ -z "$expected" ]; then
    echo "bench-mutants: case $name: unparsed line: $line"; status=1; continue
  fi
  copy=$work/$name/src
  mkdir -p "$copy"
  rsync -a --exclude /.git --exclude /build --exclude /runs ./ "$copy/"
  # the change: the one line that reads OLD, trimmed, gets NEW with the same indent
  if ! python3 - "$copy/$file" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
lines = open(path).read().split("\n")
hits = [index for index, text in enumerate(lines) if text.strip() == old]
if len(hits) != 1:
    sys.exit(f"{len(hits)} lines of {path} read '{old}', not 1")
text = lines[hits[0]]
lines[hits[0]] = text[:len(text) - len(text.lstrip())] + new
open(path, "w").write("\n".join(lines))
print(f"line {hits[0] + 1}: '{old}' -> '{new}'")
EOF
  then
    echo "bench-mutants: case $name: $file: the change does not apply"; status=1; continue
  fi
  changed=$(diff "$file" "$copy/$file" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "bench-mutants: case $name: $changed lines of $file changed, not 1"; status=1; continue
  fi
  start=$SECONDS
  (cd "$copy" && signoff run signoff/msch.toml -j "$jobs" --only design,bench --out "$work/$name/out") \
    > "$work/$name/signoff.log" 2>&1
  log=$work/$name/out/bench/run.$run.log
  if [ ! -r "$log" ]; then
    echo "bench-mutants: case $name ($file: '$old' -> '$new'): no log of $run, see $work/$name/signoff.log"
    status=1
    continue
  fi
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
  failure=$(grep -m1 '^FAIL' "$log")
  if [ "$verdict" = "BENCH FAIL" ] && grep '^FAIL' "$log" | grep -Eq "$expected"; then
    echo "caught   $file: '$old' -> '$new', $run in $((SECONDS - start)) s: $failure"
  else
    echo "SURVIVED $file: '$old' -> '$new', $run: '${verdict:-no verdict}', expected a failure matching '$expected'${failure:+; first failure: $failure}"
    status=1
  fi
done < "$cases"
[ $count -gt 0 ] || { echo "bench-mutants: no cases in $cases"; exit 1; }
[ $status -eq 0 ] && echo "bench-mutants: $count of $count caught" || echo "bench-mutants: FAILED"
exit $status
