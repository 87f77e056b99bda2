#!/usr/bin/env bash
# Usage: tests/ci.sh (from the repository root)
set -uo pipefail

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "ci: $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "build/ci/$name.log"
    echo "ci: $name FAILED, see build/ci/$name.log"
  fi
}

# FUNCTION AND FLOW SIDE BY SIDE
# The function checks take 6 cores and the flow 8.
make function > build/ci/function.log 2>&1 &
function_job=$!
step flow make flow-ci
wait $function_job
function_status=$?
echo "ci: function: make function"
tail -n 20 build/ci/function.log
if [ $function_status -eq 0 ]; then
  passed=$((passed + 1))
  echo "ci: function passed"
else
  failed=$((failed + 1))
  failures+=(function)
  echo "ci: function FAILED, see build/ci/function.log"
fi

# ON THE PLACED DATABASE
step early make early
step test-check-floorplan make test-check-floorplan
step test-check-cells make test-check-cells
step xprop make xprop
step test-xprop make test-xprop
step test-slots-overflow make test-slots-overflow

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
