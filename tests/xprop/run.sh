#!/usr/bin/env bash
# Usage: tests/xprop/run.sh [RTL_FOLDER]  (default rtl, run from the repository root)
set -uo pipefail

rtl="${1:-rtl}"
work="${XPROP_WORK:-build/xprop}"
cell_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$work"

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

# BUILD
# Icarus stops at concurrent assertions unless told to skip them, and the
# kit's cell models give one "sorry" per edge-sensitive ifnone path.
[ -f "$cell_models" ] || fail "no cell models at $cell_models"
sources=("$rtl"/*.sv)
[ -f "${sources[0]}" ] || fail "no RTL in $rtl"
command=(iverilog -g2012 -gsupported-assertions -s vlsu_xprop_tb -o "$work/xprop.vvp"
  tests/xprop/vlsu_xprop_tb.sv "${sources[@]}" sim/*.sv "$cell_models")
echo "run: ${command[*]}"
"${command[@]}" > "$work/iverilog.log" 2>&1
status=$?
grep -v -e "ifnone with an edge-sensitive path" -e "constant selects in always_\* processes" "$work/iverilog.log"
[ $status -eq 0 ] || fail "iverilog could not build the RTL (exit $status), see above"

# SIMULATE
echo "run: vvp -n $work/xprop.vvp"
timeout 300 vvp -n "$work/xprop.vvp" > "$work/vvp.log" 2>&1
status=$?
cat "$work/vvp.log"
[ $status -eq 0 ] || fail "vvp ended with exit $status"
grep -q "^XPROP PASS" "$work/vvp.log" || fail "the bench printed no pass line"
