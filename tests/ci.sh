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
# The function checks of a0 and then b0 take 6 cores, the flow 8.
(make function > build/ci/function.log 2>&1; echo $? > build/ci/function.status
 make function REV=b0 > build/ci/function-b0.log 2>&1; echo $? > build/ci/function-b0.status) &
function_job=$!
step flow make flow-ci
wait $function_job

for rev in a0 b0; do
  name=function
  [ $rev = a0 ] || name=function-$rev
  status=$(cat build/ci/$name.status 2>/dev/null || echo missing)
  echo "ci: $name: make function REV=$rev"
  tail -n 20 build/ci/$name.log
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED (exit $status), see build/ci/$name.log"
  fi
done

# ON THE PLACED DATABASE
step early make early
step test-check-floorplan make test-check-floorplan
step test-check-cells make test-check-cells
step xprop make xprop
step test-xprop make test-xprop
step test-slots-overflow make test-slots-overflow
step test-route-gate make test-route-gate
step test-verdict make test-verdict
step test-route-fix make test-route-fix
step test-revision-table make test-revision-table

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
