#!/usr/bin/env bash
# The stage runner (flow/stage.sh) on a toy stage: it runs once, is skipped
# when its input keeps its content under a new date, runs again when the
# content changes or an output is missing, and stops with exit status 2 on a
# missing input. Exit status 1 is a failed expectation. STAGE_RUNNER names
# another runner to test (make stage-check-bad gives one that ignores stamps).
set -uo pipefail
cd "$(dirname "$0")/../.."
runner=${STAGE_RUNNER:-flow/stage.sh}
work=build/stage-test
rm -rf "$work" && mkdir -p "$work"
echo one > "$work/input"
failed=0
expect() {  # expect WHAT WORD: the last stage run printed WORD
  if ! grep -q "$2" "$work/log"; then
    echo "FAIL stage runner: $1 (expected '$2')"; cat "$work/log"; failed=1
  else
    echo "ok   stage runner: $1"
  fi
}
stage() {
  unset MAKEFLAGS
  "$runner" toy "$work/stamp" -i "$work/input" -o "$work/output" -- \
    bash -c "echo ran >> $work/runs; cp $work/input $work/output" > "$work/log" 2>&1
}
stage; expect "first run" "running"
stage; expect "same input" "skipped"
touch -d '2001-01-01' "$work/input"; stage; expect "same content, other date" "skipped"
echo two > "$work/input"; stage; expect "changed content" "running"
rm "$work/output"; stage; expect "missing output" "running"
runs=$(wc -l < "$work/runs")
[ "$runs" -eq 3 ] || { echo "FAIL stage runner: $runs runs, expected 3"; failed=1; }
rm "$work/input"; stage; status=$?
if [ $status -eq 2 ]; then echo "ok   stage runner: missing input stops it"; else
  echo "FAIL stage runner: missing input gave exit status $status"; failed=1; fi
echo two > "$work/input"
"$runner" toy "$work/stamp2" -i "$work/input" -o "$work/output2" -- false > "$work/log" 2>&1
if [ $? -ne 0 ] && [ ! -f "$work/stamp2" ]; then echo "ok   stage runner: a failed command leaves no stamp"; else
  echo "FAIL stage runner: a failed command left a stamp or exit status 0"; failed=1; fi
exit $failed
