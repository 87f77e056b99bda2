#!/usr/bin/env bash
# Usage: tests/cases/revision_table.sh [SCRIPT]
# The revision table (flow/revision_table.py, or SCRIPT) must write a row with
# the figures of a stand-in build folder, and must stop with no table when
# one of its inputs has lost a figure: here, the cell check's SLVT line.
set -uo pipefail
script="$(realpath "${1:-flow/revision_table.py}")"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/signoff/vlsu-a0" "$work/vlsu_a0" "$work/signoff-logs-a0"
cat > "$work/signoff/vlsu-a0/report.json" <<'JSON'
{"verdict": "PASS", "figures": {"placed_cells": 1234,
 "setup_slack_func_SS_ns": 0.0125, "setup_slack_func_TT_ns": 0.15,
 "setup_slack_func_FF_ns": 0.25, "hold_slack_func_SS_ns": 0.02,
 "hold_slack_func_TT_ns": 0.011, "hold_slack_func_FF_ns": 0.0042}}
JSON
echo "final slow: setup WNS 11.0 ps, TNS -3.5 ps, hold WNS 20.0 ps" > "$work/vlsu_a0/6_final.log"
cat > "$work/signoff-logs-a0/check-cells.log" <<'LOG'
PASS SLVT: 2.50% of cells (at most 25.00%)
PASS utilization: 51.25% of the core less macros (at most 70.00%)
LOG
status=0

if python3 "$script" case 0000000 "$work/good.rst" "a0:$work" > "$work/good.out" 2>&1 &&
   grep -q -- '- +12.5 / +150.0 / +250.0$' "$work/good.rst" &&
   grep -q -- '- -3.5$' "$work/good.rst" &&
   grep -q -- '- +4.2 (FF)$' "$work/good.rst" &&
   grep -q -- '- 51.25%$' "$work/good.rst" &&
   grep -q -- '- 2.50%$' "$work/good.rst" &&
   grep -q -- '- 1,234$' "$work/good.rst"; then
  echo "PASS complete inputs give the row"
else
  cat "$work/good.out" "$work/good.rst" 2>/dev/null
  echo "FAIL complete inputs: the row is missing or wrong"
  status=1
fi

sed -i '/SLVT/d' "$work/signoff-logs-a0/check-cells.log"
if python3 "$script" case 0000000 "$work/bad.rst" "a0:$work" > "$work/bad.out" 2>&1; then
  echo "FAIL a cell check without its SLVT line gave a table"
  status=1
elif [ -e "$work/bad.rst" ]; then
  echo "FAIL a table was written despite the error"
  status=1
else
  echo "PASS a cell check without its SLVT line stops the table: $(cat "$work/bad.out")"
fi
exit $status
