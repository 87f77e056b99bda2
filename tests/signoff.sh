#!/usr/bin/env bash
# Usage: tests/signoff.sh (from the repository root; make signoff)
# Builds the revision from RTL to GDS, runs the whole sign-off and the
# project's own checks on the final layout, and ends with a line of passed
# and failed steps and the sign-off verdict.
set -uo pipefail

rev="${REV:-a0}"
build="${BUILD_DIR:-build/vlsu_$rev}"
logs="build/signoff-logs-$rev"
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "signoff: $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$logs/$name.log"
    echo "signoff: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "$logs/$name.log"
    echo "signoff: $name FAILED, see $logs/$name.log"
  fi
}

# LAYOUT
# Every stage from synthesis to GDS. Without a GDS nothing else can be
# judged, so the run stops here if the flow fails.
step flow make gds
if [ ! -f "$build/6_final.gds" ]; then
  echo "signoff: no GDS, nothing judged"
  echo "$passed passed, $failed failed"
  exit 1
fi

# SIGN-OFF AND OWN CHECKS SIDE BY SIDE
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run (then commit it).
# The sign-off run takes THREADS cores (8 unless set); the own checks one or
# two.
signoff run signoff/vlsu.toml -D rev="$rev" -j "${THREADS:-8}" ${SIGNOFF_ARGS:-} --out "build/signoff/vlsu-$rev" > "$logs/signoff.log" 2>&1 &
signoff_job=$!
step scan-sim make scan-sim-final
step xprop make xprop
step check-cells make check-cells-final
step check-clock make check-clock
wait $signoff_job
signoff_status=$?
tail -n 60 "$logs/signoff.log"
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$logs/signoff.log" | tail -n 1)
echo "signoff: signoff run exit $signoff_status: ${verdict:-no verdict line}"
if [ $signoff_status -eq 0 ] && [ -n "$verdict" ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=(signoff)
fi

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed; ${verdict:-no verdict}"
[ $failed -eq 0 ]
