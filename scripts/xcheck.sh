#!/bin/bash
# Four-state reset check of vru in Icarus, on a gate netlist or, with "rtl", on the RTL
#   scripts/xcheck.sh [NETLIST.v|rtl]   (DESIGN_JSON names the RTL's design.json, design.json by default)
set -uo pipefail
design=${1:-}
[ -z "$design" ] || [ "$design" = rtl ] || design=$(realpath -m "$design")
cd "$(dirname "$0")/.."

design=${design:-build/flow/results/asap7/vru/eco/6_final.v}
out=${NETSIM_BUILD:-build/netsim}/xcheck_$(basename "$design" .v)
mkdir -p "$out"

fail() {
  echo "xcheck FAIL: $*"
  exit 1
}

scripts/netsim_cells.sh "$out/cells" || fail "cell models"

if [ "$design" = rtl ]; then
  sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "${DESIGN_JSON:-design.json}")
else
  [ -s "$design" ] || fail "no netlist $design"
  sources="-DGATE_NETLIST $design"
fi

start=$(date +%s)
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tb/xcheck_tb.v $sources \
  "$out"/cells/cells_{R,L,SL}.v tb/models/*.v > "$out/build.log" 2>&1 || {
  grep -i error "$out/build.log" | head -5
  fail "iverilog could not build the bench"
}
timeout 1200 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
grep -E '^xcheck' "$out/sim.log"
result=$(grep -E '^XCHECK (PASS|FAIL)' "$out/sim.log" | tail -1)
took=$(( $(date +%s) - start ))

case "$result" in
  "XCHECK PASS"*) echo "xcheck PASS: ${result#XCHECK PASS: } ($design, ${took} s)"; exit 0 ;;
  "XCHECK FAIL"*) echo "xcheck FAIL: ${result#XCHECK FAIL: } ($design, ${took} s)" ;;
  *) echo "xcheck FAIL: the simulation ended without a result ($design, ${took} s)" ;;
esac
exit 1
