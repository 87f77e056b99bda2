#!/usr/bin/env bash
# Usage: tests/scan/run.sh NETLIST CHAIN_LIST  (run from the repository root)
# The chain list has one line per scan flop, "CHAIN INSTANCE", in shift
# order from scan_in to scan_out. The stitching log, with its lines
# "scan: chain N, LENGTH flops, ...", serves as well.
set -uo pipefail

netlist="${1:-}"
chain_list="${2:-}"
work="${SCAN_WORK:-build/scan}"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
mkdir -p "$work"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist '$netlist'"
[ -f "$chain_list" ] || fail "no chain list '$chain_list'"

# CHAIN LENGTHS
lengths=()
for chain in 0 1 2 3 4 5 6 7 8; do
  if grep -q "^scan: chain " "$chain_list"; then
    count=$(sed -n -E "s/^scan: chain $chain, ([0-9]+) flops.*/\1/p" "$chain_list")
  else
    count=$(awk -v chain=$chain '$1 == chain "" && NF == 2' "$chain_list" | wc -l)
  fi
  [ "${count:-0}" -gt 0 ] 2>/dev/null || fail "chain $chain is not in $chain_list"
  lengths+=("+length$chain=$count")
done
echo "chains: ${lengths[*]}"

# CELL MODELS
# The kit has Verilog models for RVT cells only. LVT and SLVT cells have the
# same function, so a copy of the netlist names them as RVT. Its scan flops
# become the kit's behind a 20 ps output delay, because with zero delays a
# flop behind clock buffers takes its neighbour's new value.
models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$kit"/empty.v)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "no cell models at $model"
done
sed -E -e 's/\bSDFHx([1-4])_ASAP7_75t_(L|SL|R)\b/scan_flop_x\1/g' -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist_rvt.v"
grep -q "scan_flop_x" "$work/netlist_rvt.v" || fail "no scan flops in $netlist"

# BUILD
command=(iverilog -g2012 -s vlsu_scan_tb -o "$work/scan.vvp" tests/scan/vlsu_scan_tb.sv tests/scan/vlsu_scan_flops.sv "$work/netlist_rvt.v" sim/*.sv "${models[@]}")
echo "run: ${command[*]}"
"${command[@]}" > "$work/iverilog.log" 2>&1
status=$?
grep -v -e "ifnone with an edge-sensitive path" "$work/iverilog.log" | head -20
[ $status -eq 0 ] || fail "iverilog could not build the netlist (exit $status)"

# SIMULATE
echo "run: vvp -n $work/scan.vvp ${lengths[*]}"
timeout 900 vvp -n "$work/scan.vvp" "${lengths[@]}" > "$work/vvp.log" 2>&1
status=$?
cat "$work/vvp.log"
[ $status -eq 0 ] || fail "vvp ended with exit $status"
grep -q "^SCAN PASS" "$work/vvp.log" || fail "the bench printed no pass line"
