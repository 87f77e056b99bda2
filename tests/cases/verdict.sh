#!/usr/bin/env bash
# Usage: tests/cases/verdict.sh
# The sign-off step of make signoff (signoff_verdict, tests/verdict.sh) must
# pass a SIGNOFF PASS run that exited 0, and fail every other verdict, a
# missing verdict line, a missing log and a non-zero exit.
set -uo pipefail
. tests/verdict.sh
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
failures=0

expect() {
  local want="$1" status="$2" text="$3" name="$4"
  local log="$work/$name.log"
  [ "$text" = "<none>" ] || printf '%b' "$text" > "$log"
  local got=fail
  signoff_verdict "$status" "$log" > "$work/$name.out" && got=pass
  if [ "$got" = "$want" ]; then
    echo "verdict case $name: $got as expected ($(cat "$work/$name.out"))"
  else
    echo "verdict case $name: $got, expected $want ($(cat "$work/$name.out"))"
    failures=$((failures + 1))
  fi
}

expect pass 0 "check lines\nSIGNOFF PASS vlsu-a0: 29 passed; not applicable: frozen\n" pass
expect fail 0 "SIGNOFF OPEN vlsu-a0: 28 passed; pending: slack\n" open
expect fail 0 "SIGNOFF PARTIAL vlsu-a0: 12 passed; not run: routing\n" partial
expect fail 1 "SIGNOFF FAIL vlsu-b0: 29 passed; failed: slack, clocks\n" fail
expect fail 2 "SIGNOFF ERROR vlsu-b0: design file missing\n" error
expect fail 0 "SIGNOFF PASS vlsu-a0: 29 passed\nSIGNOFF OPEN vlsu-a0: 28 passed; pending: rtl\n" last-line-open
expect fail 1 "SIGNOFF PASS vlsu-a0: 29 passed\n" pass-with-exit-1
expect fail 0 "all checks ran\n" no-verdict
expect fail 0 "<none>" no-log
expect fail 0 "  SIGNOFF PASS vlsu-a0: indented, not a verdict line\n" indented

echo "verdict cases: $failures unexpected"
[ $failures -eq 0 ]
