#!/usr/bin/env bash
# Four-state reset check of moonrise_me in Icarus, usage: run.sh [rtl folder]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "xcheck: FAIL, no RTL folder ${1:-}"; exit 1; }
out=$root/build/xcheck/$(basename "$rtl")
mkdir -p "$out"
rm -f "$out"/netlist.v "$out"/xcheck.vvp "$out"/*.log

fail() {
  echo "xcheck: FAIL, $1 (logs in $out)"
  exit 1
}

for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cell_liberty=${FLOW_HOME:-}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
[ -f "$cell_model" ] || fail "no kit cell model, is FLOW_HOME set?"
[ -f "$cell_liberty" ] || fail "no kit Liberty file, is FLOW_HOME set?"

sources=$(python3 -c '
import json, sys
names = json.load(open(sys.argv[1]))["files"]
print(" ".join(sys.argv[2] + "/" + name.split("/", 1)[1] for name in names))
' "$root/design.json" "$rtl") || fail "cannot read the file list"
for file in $sources; do
  [ -f "$file" ] || fail "missing $file"
done

# elaboration
# Icarus 13 cannot elaborate the RTL (named struct patterns, enum ternaries,
# members of struct arrays), so Yosys elaborates it and Icarus runs that
# netlist. Its multiplexers give X on an unknown select where an RTL if takes
# the else branch, so it tends to show more X than the RTL, not less. Yosys
# sees only the ports of the clock gate cell and the memories, whose own
# models are simulated below.
timeout 120 yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $cell_liberty
  read_slang --ignore-assertions --top moonrise_me \
    --blackboxed-module fakeram7_256x32 --blackboxed-module fakeregfile_64x64 \
    $root/macros/fakeram7_256x32.sv $root/macros/fakeregfile_64x64.sv $sources
  hierarchy -top moonrise_me
  techmap t:\$bwmux
  write_verilog -noattr $out/netlist.v
" >/dev/null 2>&1 || fail "Yosys elaboration failed"

# simulation
timeout 120 iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  "$root/tests/xcheck/xcheck_tb.sv" "$cell_model" \
  "$root/macros/fakeram7_256x32.sv" "$root/macros/fakeregfile_64x64.sv" \
  "$out/netlist.v" >"$out/iverilog.log" 2>&1 || fail "Icarus compile failed"

timeout 120 vvp -n "$out/xcheck.vvp" >"$out/vvp.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation time-out"
[ $status -eq 0 ] || fail "simulator exit status $status"
summary=$(grep '^xcheck: ' "$out/vvp.log" | tail -n 1)
[ -n "$summary" ] || fail "simulation ended without a result"
grep '^xcheck: ' "$out/vvp.log" | grep -vxF "$summary" | head -n 5
echo "$summary"
[[ $summary == "xcheck: PASS"* ]]
