#!/usr/bin/env bash
# Usage: tests/signoff.sh (from the repository root; make signoff)
# Builds revisions a0 and b0 (REVS) from RTL to GDS, b0 on a0's floorplan,
# runs the whole sign-off and the project's own checks on each final layout,
# and ends with a line of passed and failed steps and each verdict.
#
# Both revisions are built side by side. A detailed route or ECO route
# starts only while no other route is in its first three passes, where its
# memory peaks (flow/route_gate.sh, flow/backend.mk); every other stage runs
# beside them. a0's detailed route goes first: b0's waits for a0's fourth
# pass (or the end of a0's flow), since every later revision is judged only
# after a0's flow has ended, so a0's flow is the run's critical path (in run
# ab-06, with b0's route first, a0's route waited 40 minutes). Thread counts are fixed per revision, since results repeat
# exactly only at a given count:
#   A0_THREADS    every stage of a0 (12)
#   B0_THREADS    b0's stages up to global route (3)
#   ROUTE_THREADS detailed route and every stage after it, of both (12)
set -uo pipefail

# make signoff exports its own revision's REV, BUILD_DIR and RTL_FILES (a0's
# by default). Left in the environment, they would send b0's make into a0's
# build folder, since the Makefile sets them only when unset.
unset REV BUILD_DIR RTL_FILES
. tests/verdict.sh

revs="${REVS:-a0 b0}"
a0_threads="${A0_THREADS:-12}"
b0_threads="${B0_THREADS:-3}"
route_threads="${ROUTE_THREADS:-12}"
started=$(date +%s)

stamp() {
  local seconds=$(($(date +%s) - started))
  printf '%d:%02d' $((seconds / 3600)) $((seconds % 3600 / 60))
}

# One revision's steps, each logged to build/signoff-logs-REV/NAME.log. The
# result of each step is a line in build/signoff-logs-REV/steps.txt.
step() {
  local rev="$1" name="$2"
  shift 2
  local logs="build/signoff-logs-$rev"
  echo "signoff: $(stamp) $rev $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "$name passed" >> "$logs/steps.txt"
    echo "signoff: $(stamp) $rev $name passed"
  else
    echo "$name FAILED" >> "$logs/steps.txt"
    tail -n 40 "$logs/$name.log"
    echo "signoff: $(stamp) $rev $name FAILED, see $logs/$name.log"
  fi
}

threads_of() {
  case "$1" in
    a0) echo "$a0_threads" ;;
    *) echo "$b0_threads" ;;
  esac
}

config_of() {
  case "$1" in
    a0) echo signoff/vlsu.toml ;;
    *) echo "signoff/vlsu_$1.toml" ;;
  esac
}

# LAYOUT
flow() {
  local rev="$1"
  local order=()
  if [ "$rev" != a0 ] && [[ " $revs " == *" a0 "* ]]; then
    order=(ROUTE_GATE_AFTER="$PWD/build/vlsu_a0/6_4_0_droute.log" ROUTE_GATE_AFTER_END="$PWD/build/signoff-logs-a0/flow.end")
  fi
  step "$rev" flow env "${order[@]}" make REV="$rev" BUILD_DIR="build/vlsu_$rev" THREADS="$(threads_of "$rev")" ROUTE_THREADS="$route_threads" gds
  touch "build/signoff-logs-$rev/flow.end"
}

# SIGN-OFF AND OWN CHECKS SIDE BY SIDE
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run (then commit
# it). Later revisions also compare their outline, pins and macros with a0's
# final layout, and show that the comparison fails on a moved macro.
judge() {
  local rev="$1" jobs="$2"
  local logs="build/signoff-logs-$rev"
  local threads
  threads="$(threads_of "$rev")"
  if [ ! -f "build/vlsu_$rev/6_final.gds" ]; then
    echo "signoff: $(stamp) $rev: no GDS, nothing judged"
    echo "judge FAILED" >> "$logs/steps.txt"
    return
  fi
  # The hand-off views first: signoff's rebuilt check compares the committed
  # abstract and pin order with the ones written here.
  step "$rev" views make -j 3 REV="$rev" THREADS="$threads" views
  echo "signoff: $(stamp) $rev signoff run: $(config_of "$rev") -j $jobs"
  signoff run "$(config_of "$rev")" -D rev="$rev" -j "$jobs" ${SIGNOFF_ARGS:-} --out "build/signoff/vlsu-$rev" > "$logs/signoff.log" 2>&1 &
  local signoff_job=$!
  step "$rev" scan-sim make REV="$rev" THREADS="$threads" scan-sim-final
  step "$rev" xprop make REV="$rev" THREADS="$threads" xprop
  step "$rev" check-cells make REV="$rev" THREADS="$threads" check-cells-final
  step "$rev" check-clock make REV="$rev" THREADS="$threads" check-clock
  if [ "$rev" != a0 ] && [ ! -f build/vlsu_a0/6_final.odb ]; then
    echo "compare-floorplan FAILED" >> "$logs/steps.txt"
    echo "signoff: $(stamp) $rev compare-floorplan FAILED: a0 has no final database"
  elif [ "$rev" != a0 ]; then
    step "$rev" compare-floorplan make REV="$rev" THREADS="$threads" compare-floorplan
    step "$rev" test-compare-floorplan make REV="$rev" THREADS="$threads" test-compare-floorplan
  fi
  wait $signoff_job
  local status=$?
  tail -n 60 "$logs/signoff.log"
  # Only SIGNOFF PASS passes the step (tests/verdict.sh).
  local verdict
  if verdict=$(signoff_verdict "$status" "$logs/signoff.log"); then
    echo "signoff passed" >> "$logs/steps.txt"
  else
    echo "signoff FAILED" >> "$logs/steps.txt"
  fi
  echo "signoff: $(stamp) $rev signoff run exit $status: $verdict"
  echo "$verdict" > "$logs/verdict.txt"
}

for rev in $revs; do
  mkdir -p "build/signoff-logs-$rev"
  : > "build/signoff-logs-$rev/steps.txt"
  : > "build/signoff-logs-$rev/verdict.txt"
  rm -f "build/signoff-logs-$rev/flow.end"
done

# a0's power grid database is the floorplan of every later revision, so it
# is built before anything starts beside it.
case " $revs " in
  *" a0 "*) step a0 pdn make REV=a0 THREADS="$a0_threads" pdn ;;
esac

# Every revision's flow starts at once. a0 is judged as soon as its GDS is
# there, beside the later revisions' routes; a later revision is judged
# after a0's flow, since its frozen start is a0's final database.
pids=()
for rev in $revs; do
  flow "$rev" &
  pids+=($!)
done
judged=()
index=0
for rev in $revs; do
  wait "${pids[$index]}"
  if [ "$rev" = a0 ]; then
    judge a0 "${A0_SIGNOFF_JOBS:-4}" &
  else
    judge "$rev" "${SIGNOFF_JOBS:-12}" &
  fi
  judged+=($!)
  index=$((index + 1))
done
for job in "${judged[@]}"; do
  wait "$job"
done

# SUMMARY
all_passed=0
all_failed=0
for rev in $revs; do
  logs="build/signoff-logs-$rev"
  passed=$(grep -c ' passed$' "$logs/steps.txt")
  failed=$(grep -c ' FAILED$' "$logs/steps.txt")
  failures=$(grep ' FAILED$' "$logs/steps.txt" | cut -d' ' -f1 | paste -sd' ')
  echo "signoff: $rev failed steps: ${failures:-none}"
  echo "$rev: $passed passed, $failed failed; $(cat "$logs/verdict.txt")"
  all_passed=$((all_passed + passed))
  all_failed=$((all_failed + failed))
done
echo "signoff: $(stamp) total $all_passed passed, $all_failed failed"
[ $all_failed -eq 0 ] && [ $all_passed -gt 0 ]
