#!/usr/bin/env bash
# Usage: tests/cases/model_broken_block.sh BUILD_FOLDER
# Each model is run with one broken rule of the block, and must reject it
# with its own message and a trace.
set -uo pipefail

build="$1"
result=0

expect() {
  local model="$1"
  local message="$2"
  shift 2
  local output
  output="$(model/murphi/run.sh "$model" "$build" "$@")"
  local status=$?
  echo "$output" | head -4
  if [ $status -ne 1 ]; then
    echo "CASE FAIL: $model with $* ended with exit $status, not a model error"
    result=1
  elif ! echo "$output" | grep -q "^model .*: ERROR, $message, "; then
    echo "CASE FAIL: $model with $* found another error than \"$message\""
    result=1
  else
    echo "CASE PASS: $model with $* rejected: $message"
  fi
}

# The clear does not reach requests that wait on a port.
expect model/murphi/l1d_messages.m "request transferred under a stale first-fault mask" BAD_CASE=1

# A completed op never frees its slot for dispatch.
expect model/murphi/l1d_messages.m "deadlock" BAD_CASE=2

# The request port masks line 0 at the push only, not at its output.
expect model/murphi/pipeline.m "request transferred under a stale first-fault mask" BAD_CASE=1

# An advance keeps the window halves when the next load has the leaving load's slot.
expect model/murphi/pipeline.m "window half merges lines of two ops" BAD_CASE=2

exit $result
