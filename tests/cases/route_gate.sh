#!/usr/bin/env bash
# Usage: tests/cases/route_gate.sh [GATE]
# The route gate (flow/route_gate.sh, or GATE) must start a route at once when
# no other is running, and hold a second one back until the first one's log
# shows its fourth pass. Stand-in routes are short scripts named
# openroad-case that write those log lines.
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
echo "[INFO DRT-0195] Start 3rd optimization iteration." >> "$log"
sleep 3
EOF
chmod +x "$work/openroad-case"

cd "$work"
export ROUTE_GATE_SCOPE="$work"
start=$(date +%s)
ROUTE_GATE_POLL=1 "$gate" route.lock a0/6_4_0_droute.log ./openroad-case -log a0/6_4_0_droute.log > a0.out 2>&1 &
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
if ! grep -q "waits for" b0.out; then
  echo "route_gate case: the second route did not report its wait"
  failed=1
fi
cat a0.out b0.out
if [ $failed -eq 0 ]; then
  echo "ROUTE GATE PASS: the second route started after $second_start s"
else
  echo "ROUTE GATE FAIL"
  exit 1
fi
