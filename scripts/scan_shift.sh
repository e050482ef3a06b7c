#!/bin/bash
# Scan shift simulation of a vru gate netlist (Icarus, ASAP7 cell models)
#   scripts/scan_shift.sh [NETLIST.v|DATABASE.odb] [SCAN_CHAINS.txt]
set -uo pipefail
netlist=${1:+$(realpath -m "$1")}
chains=${2:+$(realpath -m "$2")}
cd "$(dirname "$0")/.."

netlist=${netlist:-build/flow/results/asap7/vru/eco/6_final.v}
chains=${chains:-$(dirname "$netlist")/scan_chains.txt}
out=${NETSIM_BUILD:-build/netsim}/scan
mkdir -p "$out"

fail() {
  echo "scan-sim FAIL: $*"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$chains" ] || fail "no chain description $chains"

# a placed database is written out as a netlist first
if [[ "$netlist" == *.odb ]]; then
  database=$(realpath "$netlist")
  netlist=$out/$(basename "$netlist" .odb).v
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$(realpath -m "$netlist")" > "$out/write_netlist.tcl"
  openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || fail "openroad could not write $netlist"
fi

scripts/netsim_cells.sh "$out/cells" || fail "cell models"

rm -f "$out/expect.txt"
python3 scripts/scan_trace.py "$netlist" "$chains" "$out/expect.txt" | tee "$out/trace.log"
trace=${PIPESTATUS[0]}
[ "$trace" -le 1 ] || fail "the chains could not be traced"

start=$(date +%s)
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb tb/scan_shift_tb.v "$netlist" \
  "$out"/cells/cells_{R,L,SL}.v tb/models/*.v > "$out/build.log" 2>&1 || {
  grep -i error "$out/build.log" | head -5
  fail "iverilog could not build the bench"
}
timeout 1200 vvp -n "$out/scan_shift.vvp" +expect="$out/expect.txt" > "$out/sim.log" 2>&1
grep -E '^(scan_shift|SCAN)' "$out/sim.log"
result=$(grep -E '^SCAN (PASS|FAIL)' "$out/sim.log" | tail -1)
took=$(( $(date +%s) - start ))

if [ "$trace" -eq 0 ] && [[ "$result" == "SCAN PASS"* ]]; then
  echo "scan-sim PASS: ${result#SCAN PASS: } ($netlist, ${took} s)"
  exit 0
fi
[ -n "$result" ] || result="SCAN FAIL: the simulation ended without a result"
[ "$trace" -eq 0 ] || result="netlist chains differ from $chains, simulation ${result#SCAN }"
echo "scan-sim FAIL: ${result#SCAN FAIL: } ($netlist, ${took} s)"
exit 1
