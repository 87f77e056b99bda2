#!/usr/bin/env bash
# Usage: tests/cases/check_cells_tight.sh DATABASE
# With its limits tightened below the database's figures, the cell check
# must fail on both the SLVT share and the utilization.
set -uo pipefail

database="${1:-build/vlsu/5_place.odb}"
log="$(mktemp)"
trap 'rm -f "$log"' EXIT

env CHECK_DB="$database" SLVT_MAX=0.001 UTILIZATION_MAX=0.30 \
  openroad -no_init -no_splash -threads 4 -exit flow/check_cells.tcl > "$log" 2>&1
status=$?
cat "$log"
if [ $status -eq 0 ]; then
  echo "CASE FAIL: the cell check passed under tightened limits"
  exit 1
fi
if ! grep -q "^FAIL SLVT" "$log" || ! grep -q "^FAIL utilization" "$log"; then
  echo "CASE FAIL: the cell check failed, but not on both the SLVT share and the utilization"
  exit 1
fi
echo "CASE PASS: the cell check failed on both tightened limits"
