#!/usr/bin/env bash
# Usage: tests/cases/route_gate.sh [GATE]
# The route gate (flow/route_gate.sh, or GATE) must start a route at once when
# no other is running, and hold a second one back until the first one's log
# shows its fourth pass. A route told to go after another (ROUTE_GATE_AFTER)
# must wait for that one's fourth pass even when it came to the gate first,
# without keeping the other from starting, and must go on when the other's
# end file (ROUTE_GATE_AFTER_END) is there. Stand-in routes are short scripts
# named openroad-case that write those log lines.
set -uo pipefail
gate="$(realpath "${1:-flow/route_gate.sh}")"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a0" "$work/b0"

# The interpreter is named directly, so that the process takes the script's
# name, as OpenROAD's does.
cat > "$work/openroad-case" <<'EOF'
#!/bin/bash
log=""
while [ $# -gt 0 ]; do [ "$1" = "-log" ] && log="$2"; shift; done
echo "[INFO DRT-0195] Start 0th optimization iteration." > "$log"
sleep 6
echo "${CASE_FOURTH:-[INFO DRT-0195] Start 3rd optimization iteration.}" >> "$log"
sleep 5
EOF
chmod +x "$work/openroad-case"

cd "$work"
export ROUTE_GATE_SCOPE="$work"
start=$(date +%s)
# The first route's fourth pass is a tile pass, as in the fix of the ECO
# route's last violations.
CASE_FOURTH="[INFO DRT-0195] Start 3rd guides tiles iteration." ROUTE_GATE_POLL=1 "$gate" route.lock a0/6_4_0_droute.log ./openroad-case -log a0/6_4_0_droute.log > a0.out 2>&1 &
first=$!
sleep 1
ROUTE_GATE_POLL=1 "$gate" route.lock b0/6_4_0_droute.log ./openroad-case -log b0/6_4_0_droute.log > b0.out 2>&1 &
second=$!

# When did the second route write its first line?
while [ ! -s b0/6_4_0_droute.log ] && kill -0 "$second" 2>/dev/null; do
  sleep 0.2
done
second_start=$(($(date +%s) - start))
wait "$first"
first_status=$?
wait "$second"
second_status=$?

failed=0
if [ $first_status -ne 0 ] || [ $second_status -ne 0 ]; then
  echo "route_gate case: a route exited with $first_status, $second_status"
  failed=1
fi
if [ "$second_start" -lt 6 ]; then
  echo "route_gate case: the second route started after $second_start s, before the first one's fourth pass (6 s)"
  failed=1
fi
if [ "$second_start" -ge 10 ]; then
  echo "route_gate case: the second route started after $second_start s, at the first one's end (11 s), not at its fourth pass (6 s)"
  failed=1
fi
if ! grep -q "waits for" b0.out; then
  echo "route_gate case: the second route did not report its wait"
  failed=1
fi
cat a0.out b0.out

# A route sent after another comes to the gate first. The other must start at
# once, and the first only after the other's fourth pass (6 s). A gate that
# waited while holding its lock would keep both back for good; the time-out
# ends that as a failure.
mkdir -p after/a0 after/b0
start=$(date +%s)
ROUTE_GATE_POLL=1 ROUTE_GATE_AFTER="$work/after/b0/6_4_0_droute.log" ROUTE_GATE_AFTER_END="$work/after/b0.end" \
  timeout 60 "$gate" route.lock after/a0/6_4_0_droute.log ./openroad-case -log after/a0/6_4_0_droute.log > after_a0.out 2>&1 &
later=$!
sleep 2
ROUTE_GATE_POLL=1 timeout 60 "$gate" route.lock after/b0/6_4_0_droute.log ./openroad-case -log after/b0/6_4_0_droute.log > after_b0.out 2>&1 &
other=$!
while [ ! -s after/b0/6_4_0_droute.log ] && kill -0 "$other" 2>/dev/null; do
  sleep 0.2
done
other_start=$(($(date +%s) - start))
while [ ! -s after/a0/6_4_0_droute.log ] && kill -0 "$later" 2>/dev/null; do
  sleep 0.2
done
later_start=$(($(date +%s) - start))
wait "$later"
later_status=$?
wait "$other"
other_status=$?
if [ $later_status -ne 0 ] || [ $other_status -ne 0 ]; then
  echo "route_gate case: a route sent after another, or that other, exited with $later_status, $other_status"
  failed=1
fi
if [ "$other_start" -gt 4 ]; then
  echo "route_gate case: the route waited for started after $other_start s, held up by the one sent after it"
  failed=1
fi
if [ "$later_start" -lt $((other_start + 6)) ]; then
  echo "route_gate case: the route sent after another started at $later_start s, before the other's fourth pass ($other_start + 6 s)"
  failed=1
fi
cat after_a0.out after_b0.out

# The route waited for never starts (its flow ended before it): the end file
# lets the waiting route go.
mkdir -p gone
start=$(date +%s)
( sleep 3; touch "$work/gone/b0.end" ) &
ROUTE_GATE_POLL=1 ROUTE_GATE_AFTER="$work/gone/b0_6_4_0_droute.log" ROUTE_GATE_AFTER_END="$work/gone/b0.end" \
  timeout 20 "$gate" route.lock gone/6_4_0_droute.log ./openroad-case -log gone/6_4_0_droute.log > gone.out 2>&1
gone_status=$?
gone_end=$(($(date +%s) - start))
if [ $gone_status -ne 0 ]; then
  echo "route_gate case: the route whose other never started exited with $gone_status"
  failed=1
elif [ "$gone_end" -lt 12 ]; then
  echo "route_gate case: the route whose other never started ended after $gone_end s, before the end file (3 s) and its own 9 s"
  failed=1
fi
cat gone.out

if [ $failed -eq 0 ]; then
  echo "ROUTE GATE PASS: the second route started after $second_start s; a route sent after another started $((later_start - other_start)) s after it, and one whose other never started ended after $gone_end s"
else
  echo "ROUTE GATE FAIL"
  exit 1
fi
