# Sourced by tests/signoff.sh and tests/cases/verdict.sh.
# signoff_verdict STATUS LOG prints the last verdict line of a `signoff run`
# log (or "no verdict line") and returns 0 only when the run exited 0 and
# that line is SIGNOFF PASS. signoff run also exits 0 on SIGNOFF OPEN (every
# failure on the pending list) and SIGNOFF PARTIAL, which are not a sign-off.
signoff_verdict() {
  local status="$1" log="$2"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log" 2>/dev/null | tail -n 1)
  echo "${verdict:-no verdict line}"
  [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS "* ]]
}
