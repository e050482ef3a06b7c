#!/bin/bash
# Builds the testbench on the RTL and runs every entry of design.json; with --faults, the fault checks.
set -u
bench=$(cd "$(dirname "$0")" && pwd)

# A scratch copy of tb/ (make queue-fault) runs from the project's root, with its own design file
# in BENCH_DESIGN, because the step files stay in tests/cases.
design=${BENCH_DESIGN:-design.json}
[ -n "${BENCH_DESIGN:-}" ] || cd "$bench/.."

mode=${1:-runs}
case "$mode" in
  --faults) out=${BENCH_BUILD:-build/tb}/fault; defines="+define+BENCH_FAULT +define+BENCH_WHITEBOX ${bench:-tb}/evict_queue_check.sv" ;;
  --whitebox) out=${BENCH_BUILD:-build/tb}/whitebox; defines="+define+BENCH_WHITEBOX ${bench:-tb}/evict_queue_check.sv" ;;
  *) out=${BENCH_BUILD:-build/tb}/rtl; defines="" ;;
esac
mkdir -p "$out"

rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
verilator --binary --timing -Wno-fatal -j 4 --top-module vru_tb -Mdir "$out/obj" $defines $rtl \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$bench"/models/*.v "$bench/vru_tb.sv" \
  -o vru_tb > "$out/build.log" 2>&1 || { grep %Error "$out/build.log"; exit 1; }

result() {
  grep -v '^- \|^walker queue:' "$1" | grep -v '^$' | tail -1
}

# The walker's visit bound is checked inside the block, so only on the RTL and in a build of its own.
if [ "$mode" = "--whitebox" ]; then
  status=0
  tests=${2:-workload random latency resets bist_all}
  for test in $tests; do
    start=$(date +%s.%N)
    timeout 60 "$out/obj/vru_tb" +test=$test +period_ns=0.833 > "$out/$test.log" 2>&1
    took=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(result "$out/$test.log")
    printf "%-16s %5.2f s  %s %s\n" "$test" "$took" "$last" "$(grep -h '^walker\|^FIGURE' "$out/$test.log" | tr '\n' ' ')"
    [ "$last" = "BENCH PASS" ] || status=1
  done
  exit $status
fi

if [ "$mode" != "--faults" ]; then
  status=0
  while read -r entry; do
    name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
    start=$(date +%s.%N)
    timeout 60 "$out/obj/vru_tb" $entry +period_ns=0.833 > "$out/$name.log" 2>&1
    took=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(result "$out/$name.log")
    printf "%-40s %6.2f s  %s %s\n" "$name" "$took" "$last" "$(grep -h '^FIGURE' "$out/$name.log" | tr '\n' ' ')"
    [ "$last" = "BENCH PASS" ] || status=1
  done < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
  exit $status
fi

# each fault must make its run fail
status=0
while read -r test fault extra; do
  log="$out/$test.$fault.log"
  timeout 60 "$out/obj/vru_tb" +test="$test" +fault="$fault" $extra +period_ns=0.833 > "$log" 2>&1
  if [ "$(result "$log")" = "BENCH PASS" ]; then
    echo "MISSED  $test $fault"
    status=1
  else
    echo "caught  $test $fault: $(grep -m1 'BENCH ERROR' "$log" | sed 's/.*test=[a-z_]*: //' | cut -c1-100)"
  fi
done <<'EOF'
verdicts egress_length
verdicts egress_lost
verdicts egress_twice
verdicts free_handle
verdicts request_tag
verdicts request_key
verdicts request_lost
verdicts verdict_action
verdicts expected_order
verdicts expected_counter
backpressure stability
resets ready_in_reset
resets axi_data
resets axi_in_reset
resets test_mode
bist_traffic closed
bist_all tdo
bist_all none +stuck_macro=u_bitmap_1
latency latency
latency visit_bound
workload walk_pass
EOF
exit $status
