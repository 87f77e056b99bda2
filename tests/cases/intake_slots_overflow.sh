#!/usr/bin/env bash
# Usage: tests/cases/intake_slots_overflow.sh [RTL_FOLDER]  (default rtl)
# The intake's slot count check stays quiet from random power-up values, and
# fires on a count past 32: a retire with no slot taken, and a copy of the
# RTL whose ready limit lets 40 ops in.
set -uo pipefail

rtl="${1:-rtl}"
work="${CASE_WORK:-build/intake_slots}"
cell_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
copy="$(mktemp -d)"
trap 'rm -rf "$copy"' EXIT
mkdir -p "$work"

fail() {
  echo "CASE FAIL: $*"
  exit 1
}

# BUILD
# The clock gate needs the kit's model of its cell.

[ -f "$cell_models" ] || fail "no cell models at $cell_models"

build() {
  local folder="$1"
  local sources="$2"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module intake_slots_tb --Mdir "$folder" -o case \
    tests/cases/intake_slots_tb.sv "$sources"/vlsu_reset_sync.sv "$sources"/vlsu_sync.sv \
    "$sources"/vlsu_intake.sv "$sources"/vlsu_clock_gate.sv "$cell_models" > "$folder.log" 2>&1 \
    || fail "verilator could not build the case on $sources, see $folder.log"
}

cp "$rtl"/*.sv "$copy/"
sed -i "s/slots_used_next + {4'd0, queued_next} <= 6'd31;/slots_used_next + {4'd0, queued_next} <= 6'd40;/" "$copy/vlsu_intake.sv"
if cmp -s "$rtl/vlsu_intake.sv" "$copy/vlsu_intake.sv"; then
  fail "the ready limit was not found in $rtl/vlsu_intake.sv"
fi
diff "$rtl/vlsu_intake.sv" "$copy/vlsu_intake.sv"

build "$work/rtl" "$rtl"
build "$work/limit_40" "$copy"

# RUNS
# Each run starts from random flop values, as the gate-level runs do.

for seed in 1 2 3 4 5 6 7 8 9 10; do
  log="$work/good_seed$seed.log"
  "$work/rtl/case" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q "Assertion failed" "$log" || ! grep -q "^CASE RUN PASS" "$log"; then
    cat "$log"
    fail "the legal run from random values, seed $seed, did not pass (exit $status)"
  fi
done
echo "legal runs: 10 seeds passed with no assertion"

bad_run() {
  local name="$1"
  shift
  local log="$work/$name.log"
  "$@" +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1
  local status=$?
  grep -e "Assertion failed" -e "CASE" "$log"
  if [ $status -eq 0 ] || ! grep -q "Assertion failed in intake_slots_tb.u_intake.slots_overflow" "$log"; then
    fail "$name: slots_overflow did not fire (exit $status)"
  fi
  echo "$name: slots_overflow fired"
}

bad_run retire_empty "$work/rtl/case" +retire_empty
bad_run limit_40 "$work/limit_40/case"

echo "CASE PASS: slots_overflow is quiet from power-up and fires on a slot count past 32"
