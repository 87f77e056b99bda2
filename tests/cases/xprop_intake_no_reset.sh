#!/usr/bin/env bash
# Usage: tests/cases/xprop_intake_no_reset.sh [RTL_FOLDER]  (default rtl)
# The intake's slot count loses its reset in a copy of the RTL, so
# disp_ready stays unknown after reset. The four-state check must fail on it.
set -uo pipefail

rtl="${1:-rtl}"
copy="$(mktemp -d)"
trap 'rm -rf "$copy"' EXIT
cp "$rtl"/*.sv "$copy/"
sed -i "/slots_used <= 6'd0;/d" "$copy/vlsu_intake.sv"
if cmp -s "$rtl/vlsu_intake.sv" "$copy/vlsu_intake.sv"; then
  echo "CASE FAIL: the slot count reset was not found in $rtl/vlsu_intake.sv"
  exit 1
fi
diff "$rtl/vlsu_intake.sv" "$copy/vlsu_intake.sv"

XPROP_WORK="$copy/build" tests/xprop/run.sh "$copy" > "$copy/run.log" 2>&1
status=$?
grep -v "^run:" "$copy/run.log"
if [ $status -eq 0 ]; then
  echo "CASE FAIL: the check passed on RTL without the slot count reset"
  exit 1
fi
if ! grep -q "^unknown: disp_ready" "$copy/run.log"; then
  echo "CASE FAIL: the check failed, but not on disp_ready"
  exit 1
fi
echo "CASE PASS: the check caught the missing reset on disp_ready"
