#!/usr/bin/env bash
# Crossings across each reset, usage: run.sh [--past-bound] [rtl folder]
# Exit status 0 for a pass, 1 when a check fails, 2 when the check cannot run.
set -u

mode=bound
if [ "${1:-}" = "--past-bound" ]; then
  mode=past
  shift
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "crossing: FAIL, no RTL folder ${1:-}"; exit 2; }
out=$root/build/crossing/$(basename "$rtl")
[ $mode = past ] && out=$out-past
rm -rf "$out"
mkdir -p "$out"

builds=()

broken() {
  [ ${#builds[@]} -gt 0 ] && kill "${builds[@]}" 2>/dev/null
  echo "crossing: FAIL, $1 (logs in $out)"
  exit 2
}

for tool in verilator timeout python3; do
  command -v $tool >/dev/null || broken "$tool not found"
done

block_files=$(python3 -c '
import json, sys
names = json.load(open(sys.argv[1]))["files"]
print(" ".join(sys.argv[2] + "/" + name.split("/", 1)[1] for name in names))
' "$root/design.json" "$rtl") || broken "cannot read the file list"
for file in $block_files "$root"/macros/*.sv; do
  [ -f "$file" ] || broken "missing $file"
done
register_files="$rtl/clock_gate.sv $rtl/sync_2ff.sv $rtl/cfg_regs.sv"

# The skew test wraps the design's synchronizer in its own sync_2ff, so the
# RTL copy is renamed.
if [ $mode = bound ]; then
  sed 's/^module sync_2ff\b/module sync_2ff_rtl/' "$rtl/sync_2ff.sv" >"$out/sync_2ff_rtl.sv"
  grep -q '^module sync_2ff_rtl\b' "$out/sync_2ff_rtl.sv" || broken "cannot rename sync_2ff for the skew test"
fi
skew_files="$root/tests/crossing/sync_skew.sv $out/sync_2ff_rtl.sv $rtl/clock_gate.sv $rtl/cfg_regs.sv"

# builds, side by side
build() {
  local bench=$1
  shift
  timeout 300 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module $bench -Mdir "$out/$bench" "$root/tests/crossing/$bench.sv" \
    "$root/tests/crossing/icg_model.sv" "$@" >"$out/$bench.build.log" 2>&1
}

# The whole block runs for a few seconds only, so it is built unoptimized,
# which takes a fraction of the compile time.
benches=(ratio_tb)
[ $mode = bound ] && benches+=(block_tb crossing_tb skew_tb)
for bench in "${benches[@]}"; do
  if [ $bench = block_tb ]; then
    build $bench -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "$root"/macros/*.sv $block_files &
  elif [ $bench = skew_tb ]; then
    build $bench $skew_files &
  else
    build $bench $register_files &
  fi
  builds+=($!)
done
for index in "${!benches[@]}"; do
  wait ${builds[$index]} || broken "Verilator build of ${benches[$index]} failed"
done
builds=()

# Prints a run's result lines. Returns 0 when the run passes and 1 when it
# fails a check, and stops the script when the run cannot finish.
simulate() {
  local name=$1 bench=$2 status summary
  shift 2
  timeout 120 "$out/$bench/V$bench" "$@" >"$out/$name.log" 2>&1
  status=$?
  [ $status -eq 124 ] && broken "$name: simulation time-out"
  summary=$(grep -E '^(crossing|ratio|block|skew): ' "$out/$name.log" | tail -n 1)
  [ -n "$summary" ] || broken "$name: simulation ended without a result (exit status $status)"
  [ $status -eq 0 ] || broken "$name: simulation exit status $status"
  grep -E '^(ok|FAIL) ' "$out/$name.log"
  [[ $summary == *": PASS"* ]]
}

# The ratio runs take a 1 ns core clock, a reset of three cycles (the
# shortest that reset_sync gives) and, after a core reset, a first frame
# update 14 cycles after the release. The block gives that update only after
# its fence handshake, at the earliest 16 cycles after the release with a
# 0.8 ns register clock and 77 with 10 ns, so these runs hold cfg_regs to an
# earlier update than the block gives. Neither reset bounds the ratio for a
# commit, so the commit runs take a register clock of 0.5 ns and of 20 ns.
#
# The block runs take the shortest core_rst_n pulse. The core ends no frame
# until its fence handshake has seen the register side's acknowledge fall and
# rise again, and by then that side has seen the statistics request fall too.
# No reset length or clock ratio can therefore lose or repeat the first
# frame's figures.
if [ $mode = bound ]; then
  failed=""
  simulate settings crossing_tb || failed="$failed settings"
  simulate design ratio_tb +cfg_period=10 +core_period=1 \
    +cases=register_commit,register_statistics,core_commit || failed="$failed design"
  simulate design_core ratio_tb +cfg_period=10 +core_period=1 +reset_cycles=8 \
    +cases=core_statistics || failed="$failed design_core"
  simulate commit_fast ratio_tb +cfg_period=0.5 +core_period=1 +phases=40 \
    +cases=register_commit,core_commit || failed="$failed commit_fast"
  simulate commit_slow ratio_tb +cfg_period=20 +core_period=1 \
    +cases=register_commit,core_commit || failed="$failed commit_slow"
  simulate statistics_bound ratio_tb +cfg_period=1 +core_period=1 +phases=40 \
    +cases=register_statistics || failed="$failed statistics_bound"
  simulate core_bound ratio_tb +cfg_period=7.5 +core_period=1 \
    +cases=core_statistics,core_commit || failed="$failed core_bound"
  simulate block block_tb +reset_low=1 || failed="$failed block"
  simulate block_fast block_tb +cfg_period=7.5 +reset_low=1 || failed="$failed block_fast"
  simulate skew skew_tb || failed="$failed skew"
  if [ -z "$failed" ]; then
    echo "crossing: PASS, both handshakes across each reset, at 10 ns, at each bound, commits at 0.5 and 20 ns, the block after a one-cycle core reset and with synchronizers a cycle apart"
    exit 0
  fi
  echo "crossing: FAIL in$failed (logs in $out)"
  exit 1
fi

# cfg_regs alone past each bound, where every run must fail. The core reset
# bounds come from the 14-cycle update, which is earlier than the block gives.
passed=""
simulate statistics_past ratio_tb +cfg_period=0.95 +core_period=1 +phases=40 \
  +cases=register_statistics && passed="$passed statistics_past"
simulate core_past ratio_tb +cfg_period=8 +core_period=1 \
  +cases=core_statistics && passed="$passed core_past"
simulate design_core_past ratio_tb +cfg_period=10 +core_period=1 +reset_cycles=7 \
  +cases=core_statistics && passed="$passed design_core_past"
if [ -z "$passed" ]; then
  echo "crossing: PASS, each run past its bound fails"
  exit 0
fi
echo "crossing: FAIL, passed past the bound:$passed (logs in $out)"
exit 1
