#!/usr/bin/env bash
# Settings crossing of cfg_regs across each reset, usage: run.sh [rtl folder]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "crossing: FAIL, no RTL folder ${1:-}"; exit 1; }
out=$root/build/crossing/$(basename "$rtl")
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "crossing: FAIL, $1 (logs in $out)"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
for file in clock_gate.sv sync_2ff.sv cfg_regs.sv; do
  [ -f "$rtl/$file" ] || fail "missing $rtl/$file"
done

timeout 300 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module crossing_tb -Mdir "$out/obj" \
  "$root/tests/crossing/crossing_tb.sv" "$root/tests/crossing/icg_model.sv" \
  "$rtl/clock_gate.sv" "$rtl/sync_2ff.sv" "$rtl/cfg_regs.sv" \
  >"$out/build.log" 2>&1 || fail "Verilator build failed"

timeout 120 "$out/obj/Vcrossing_tb" >"$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation time-out"
summary=$(grep '^crossing: ' "$out/sim.log" | tail -n 1)
[ -n "$summary" ] || fail "simulation ended without a result (exit status $status)"
grep -E '^(ok|FAIL) ' "$out/sim.log"
echo "$summary"
[[ $summary == "crossing: PASS"* ]] && [ $status -eq 0 ]
