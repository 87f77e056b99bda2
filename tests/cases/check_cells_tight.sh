#!/usr/bin/env bash
# Usage: tests/cases/check_cells_tight.sh DATABASE
# A third of the cells swapped to SLVT, and the utilization ceiling set below
# the database's: the cell check must fail on both.
set -uo pipefail

database="${1:-build/vlsu_a0/5_place.odb}"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
openroad="openroad -no_init -no_splash -threads 4 -exit"

env CHECK_DB="$database" CASE_DB="$work/case.odb" $openroad tests/cases/check_cells_slvt.tcl > "$work/swap.log" 2>&1
if [ ! -s "$work/case.odb" ]; then
  cat "$work/swap.log"
  echo "CASE FAIL: the bad database was not written"
  exit 1
fi
grep "^case:" "$work/swap.log"

env CHECK_DB="$work/case.odb" UTILIZATION_MAX=0.30 $openroad flow/check_cells.tcl > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ $status -eq 0 ]; then
  echo "CASE FAIL: the cell check passed on the bad database"
  exit 1
fi
if ! grep -q "^FAIL SLVT" "$work/check.log" || ! grep -q "^FAIL utilization" "$work/check.log"; then
  echo "CASE FAIL: the cell check failed, but not on both the SLVT share and the utilization"
  exit 1
fi
echo "CASE PASS: the cell check failed on the SLVT share and the utilization"
