#!/usr/bin/env bash
# Usage: flow/route_gate.sh LOCK LOG COMMAND...
# Starts a detailed route (COMMAND, whose OpenROAD log is LOG) only while no
# other detailed route on the machine is in its first three passes.
#
# A route's memory peaks in its first pass and falls after it: run a0-13's
# detailed route at 12 threads held up to 22.5 GB in pass 0, 17.5 GB in
# passes 1 and 2, 13.4 GB in passes 3 and 4 and under 4 GB after them
# (runs/a0-13-signoff.rst). Two routes both in their first passes would not
# fit in the machine's 47 GB; one in its first passes beside one past them
# does. A route counts as heavy from its start until its log shows the start
# of the fourth pass ("Start 3rd optimization iteration", or "Start 3rd
# guides tiles iteration" where the router starts its tile passes early, as
# the fix of the ECO route's last violations does); the ECO route and
# the fix of its last violations are detailed routes too and are judged the
# same way (a second round of the fix counts as past its first passes once
# the first round has logged its fourth).
#
# The lock is held from the check until the new route's process is there,
# so two waiting routes never start together. The exit status is
# COMMAND's.
#
# ROUTE_GATE_AFTER (a log file) makes this route wait, before it takes the
# lock, until that route has logged the start of its fourth pass, or until
# the file ROUTE_GATE_AFTER_END is there (the other route's flow has ended,
# whether or not it routed). make signoff sends a0's route first this way:
# every later revision is judged only after a0's flow, so a0's route is on
# the run's critical path. The wait comes before the lock, so that the route
# waited for can take it.
set -uo pipefail

lock="$1"
log="$2"
shift 2
poll="${ROUTE_GATE_POLL:-30}"
# The log line that starts a route's fourth pass, whatever the pass's kind
fourth_pass='Start 3rd [a-z ]+iteration'
own=$(realpath -m "$log")
# Routes whose log lies under this folder count (the whole machine unless
# set; the case in tests/cases sets its own folder)
scope=$(realpath -m "${ROUTE_GATE_SCOPE:-/}")

# Log files (absolute) of the OpenROAD processes that run a detailed route
# or an ECO route now, as "PID LOG" lines. A relative log path is the
# process's own, so it is read from that process's working folder.
route_processes() {
  local pid comm args path
  ps -ww -eo pid=,comm=,args= | while read -r pid comm args; do
    case "$comm" in openroad*) ;; *) continue ;; esac
    path=$(grep -oE -- '-log [^ ]+(6_4_0_droute|6_5_eco|6_5_fix)\.log' <<< "$args" | head -n 1 | cut -d' ' -f2)
    [ -n "$path" ] || continue
    case "$path" in /*) ;; *) path="/proc/$pid/cwd/$path" ;; esac
    echo "$pid $(realpath -m "$path")"
  done
}

# Routes other than this one that are still in their first three passes
heavy_routes() {
  local pid path
  route_processes | while read -r pid path; do
    [ "$path" = "$own" ] && continue
    if [ "$scope" != / ]; then
      case "$path" in "$scope"/*) ;; *) continue ;; esac
    fi
    if ! grep -qE "$fourth_pass" "$path" 2>/dev/null; then
      echo "$path"
    fi
  done | sort -u
}

after="${ROUTE_GATE_AFTER:-}"
after_end="${ROUTE_GATE_AFTER_END:-}"
if [ -n "$after" ]; then
  [ -n "$after_end" ] || { echo "route_gate: ROUTE_GATE_AFTER needs ROUTE_GATE_AFTER_END"; exit 2; }
  held=0
  while ! grep -qE "$fourth_pass" "$after" 2>/dev/null && [ ! -e "$after_end" ]; do
    if [ $held -eq 0 ]; then
      echo "route_gate: $log waits for $after to start its fourth pass"
    fi
    held=$((held + poll))
    sleep "$poll"
  done
  if [ -e "$after_end" ] && ! grep -qE "$fourth_pass" "$after" 2>/dev/null; then
    echo "route_gate: $log goes on after about $held s: $after_end is there"
  else
    echo "route_gate: $log goes on after about $held s: $after is in its fourth pass"
  fi
fi

exec {fd}> "$lock"
flock "$fd"
waited=0
while true; do
  busy=$(heavy_routes | paste -sd' ')
  [ -z "$busy" ] && break
  if [ $waited -eq 0 ]; then
    echo "route_gate: $log waits for $busy"
  fi
  waited=$((waited + poll))
  sleep "$poll"
done
[ $waited -gt 0 ] && echo "route_gate: $log starts after about $waited s"

# The route must not inherit the lock
"$@" {fd}>&- &
job=$!
# Hold the lock until the route's process shows its log, or the command ends
# (awk reads the whole list: with pipefail, a reader that stops at the first
# match can fail the pipe)
while kill -0 "$job" 2>/dev/null && ! route_processes | awk -v own="$own" '$2 == own { found = 1 } END { exit !found }'; do
  sleep 1
done
exec {fd}>&-
wait "$job"
