#!/usr/bin/env bash
# Usage: model/murphi/run.sh MODEL.m BUILD_FOLDER [CONSTANT=VALUE ...]
# MODEL_LIMIT (seconds, default 300) and MODEL_THREADS (default 3) set the
# time limit and the checker's threads.
# Exit 0: no error and no deadlock. Exit 1: the model found an error or a
# deadlock. Exit 2: the run could not be made or read.
set -uo pipefail

model="$1"
build="$2"
shift 2
name="$(basename "$model" .m)"
limit="${MODEL_LIMIT:-300}"
threads="${MODEL_THREADS:-3}"
case "$limit$threads" in
  *[!0-9]*|"")
    echo "model $name: FAIL, MODEL_LIMIT and MODEL_THREADS must be whole numbers"
    exit 2 ;;
esac

# TOOLS

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model $name: FAIL, $tool is not installed (apt package rumur for rumur)"
    exit 2
  fi
done
mkdir -p "$build" || exit 2

# CONSTANTS
# Each override must replace exactly one constant line of the model.

source_file="$build/$name.m"
cp "$model" "$source_file" || exit 2
for setting in "$@"; do
  constant="${setting%%=*}"
  value="${setting#*=}"
  if [ "$(grep -c "^  $constant: " "$source_file")" -ne 1 ]; then
    echo "model $name: FAIL, no constant $constant in $model"
    exit 2
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source_file"
  grep "^  $constant: " "$source_file"
done

# GENERATE, COMPILE, RUN
# MODEL_THREADS threads; the deadlock check stays on.

if ! rumur --quiet --threads "$threads" --deadlock-detection stuttering --output "$build/$name.c" "$source_file"; then
  echo "model $name: FAIL, rumur did not accept the model"
  exit 2
fi
if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "model $name: FAIL, the checker did not compile"
  exit 2
fi
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "model $name: FAIL, the check ran past $limit s and is cut down, not passed"
  exit 2
fi

# RESULT
# rumur ends with a status paragraph and one line of counts.

counts="$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
if [ -z "$counts" ]; then
  echo "model $name: FAIL, no state count in $build/$name.log (exit $status)"
  exit 2
fi
if grep -q "No error found\." "$build/$name.log" && [ $status -eq 0 ]; then
  echo "model $name: PASS, $counts"
  exit 0
fi
message="$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')"
if grep -qE '^[[:space:]]*[0-9]+ error\(s\) found\.$' "$build/$name.log" && [ -n "$message" ]; then
  echo "model $name: ERROR, $message, $counts"
  echo "trace in $build/$name.log:"
  grep -E '^(Startstate|Rule) ' "$build/$name.log" | sed 's/ fired\.$//'
  exit 1
fi
echo "model $name: FAIL, unreadable result in $build/$name.log (exit $status)"
exit 2
