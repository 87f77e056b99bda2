#!/usr/bin/env bash
# Usage: tests/cases/scan_cut_chain.sh NETLIST CHAIN_LIST
# A copy of the netlist has the scan input of one flop of chain 3 tied low:
# the middle one, or the last one when the chain list is the stitching log.
# The scan check must fail on chain 3 and pass the other chains.
set -uo pipefail

netlist="${1:-}"
chain_list="${2:-}"
copy="$(mktemp -d)"
trap 'rm -rf "$copy"' EXIT

fail() {
  echo "CASE FAIL: $*"
  exit 1
}

[ -f "$netlist" ] && [ -f "$chain_list" ] || fail "no netlist or chain list"

# The chain list may escape brackets as the database does; the netlist
# doesn't.
if grep -q "^scan: chain 3, " "$chain_list"; then
  flop=$(sed -n -E 's/^scan: chain 3, [0-9]+ flops, .* to (.*)$/\1/p' "$chain_list" | tr -d '\\')
else
  length=$(awk '$1 == "3" && NF == 2' "$chain_list" | wc -l)
  flop=$(awk '$1 == "3" && NF == 2 {print $2}' "$chain_list" | sed -n "$((length / 2 + 1))p" | tr -d '\\')
fi
[ -n "$flop" ] || fail "chain 3 is not in $chain_list"
awk -v flop="$flop" '
  $2 == flop || $2 == "\\" flop { inside = 1 }
  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0; cut++ }
  { print }
  END { exit cut == 1 ? 0 : 1 }
' "$netlist" > "$copy/cut.v" || fail "no scan input found on $flop"
echo "cut: scan input of $flop in chain 3"
diff "$netlist" "$copy/cut.v"

SCAN_WORK="$copy/build" tests/scan/run.sh "$copy/cut.v" "$chain_list" > "$copy/run.log" 2>&1
status=$?
grep -v "^run:" "$copy/run.log"
[ $status -ne 0 ] || fail "the scan check passed with chain 3 cut"
grep -q "^chain 3 on clk: .*, [1-9][0-9]* wrong" "$copy/run.log" || fail "the scan check did not fault chain 3"
others=$(grep -c "^chain [0-24-8] on p*clk: .*, 0 wrong" "$copy/run.log")
[ "$others" -eq 8 ] || fail "the scan check faulted chains that were not cut"
echo "CASE PASS: the scan check failed on the cut chain 3 alone"
