diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -1,7 +1,12 @@
 #!/bin/bash
 # Builds the testbench on the RTL and runs every entry of design.json; with --faults, the fault checks.
 set -u
-cd "$(dirname "$0")/.."
+bench=$(cd "$(dirname "$0")" && pwd)
+
+# A patched copy of tb/ (eco/) runs from the project's root, with the design file of its ECO in
+# BENCH_DESIGN, because the step files stay in tests/cases.
+design=${BENCH_DESIGN:-design.json}
+[ -n "${BENCH_DESIGN:-}" ] || cd "$bench/.."
 
 mode=${1:-runs}
 case "$mode" in
@@ -11,9 +16,9 @@
 esac
 mkdir -p "$out"
 
-rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
+rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
 verilator --binary --timing -Wno-fatal -j 4 --top-module vru_tb -Mdir "$out/obj" $defines $rtl \
-  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/models/*.v tb/vru_tb.sv \
+  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$bench"/models/*.v "$bench/vru_tb.sv" \
   -o vru_tb > "$out/build.log" 2>&1 || { grep %Error "$out/build.log"; exit 1; }
 
 result() {
@@ -25,9 +30,11 @@
   status=0
   tests=${2:-workload random latency resets bist_all}
   for test in $tests; do
+    start=$(date +%s.%N)
     timeout 60 "$out/obj/vru_tb" +test=$test +period_ns=0.833 > "$out/$test.log" 2>&1
+    took=$(echo "$(date +%s.%N) - $start" | bc)
     last=$(result "$out/$test.log")
-    printf "%-16s %s %s\n" "$test" "$last" "$(grep -h '^walker' "$out/$test.log" | tr '\n' ' ')"
+    printf "%-16s %5.2f s  %s %s\n" "$test" "$took" "$last" "$(grep -h '^walker\|^FIGURE' "$out/$test.log" | tr '\n' ' ')"
     [ "$last" = "BENCH PASS" ] || status=1
   done
   exit $status
@@ -43,7 +50,7 @@
     last=$(result "$out/$name.log")
     printf "%-40s %6.2f s  %s %s\n" "$name" "$took" "$last" "$(grep -h '^FIGURE' "$out/$name.log" | tr '\n' ' ')"
     [ "$last" = "BENCH PASS" ] || status=1
-  done < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
+  done < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
   exit $status
 fi
 
diff -ruN a/tb/vru_tb.sv b/tb/vru_tb.sv
--- a/tb/vru_tb.sv
+++ b/tb/vru_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [7:0] OP_IGNORE_OUTPUTS = 8'h12;
   localparam logic [7:0] OP_AUTO_VERDICT = 8'h13;
   localparam logic [7:0] OP_TAP_READ = 8'h14;
+  localparam logic [7:0] OP_WAIT_UNTIL = 8'h15;
   localparam logic [7:0] OP_END = 8'hFF;
   localparam logic [7:0] OP_UNREAD = 8'hEE;
 
@@ -230,6 +231,18 @@
   int           latency_samples = 0;
   logic [31:0]  evictions_read = '0;
 
+  // Attack figures
+  // A fragment counts towards the rate when it was offered in every cycle since the previous
+  // acceptance, so idle gaps and barriers stay out of the loaded window.
+  int           sent_step [HANDLE_LIMIT];
+  bit           offer_unbroken = 1'b0;
+  longint       loaded_cycles = 0;
+  int           loaded_fragments = 0;
+  int           known_egress = 0;
+  int           known_free = 0;
+  int           known_egress_max = -1;
+  int           known_free_max = -1;
+
   task automatic fail(input string message);
     errors++;
     if (errors <= 30)
@@ -300,6 +313,7 @@
     monitor_ports();
 `ifdef BENCH_WHITEBOX
     monitor_walker();
+    monitor_slots();
 `endif
 `ifdef BENCH_FAULT
     fault_cycle();
@@ -706,6 +720,25 @@
   int stall_offer = 0;
   int verdict_wait = 0;
 
+  // A fragment whose verdict was known at its acceptance is one that the model lets out at the
+  // step that sent it, in every verdict placement. Its wait runs to the first cycle of valid.
+  task automatic known_wait(input int index, input logic [31:0] handle, input int kind);
+    int wait_cycles;
+    if (index >= HANDLE_LIMIT || !pushed[index] || record_handle(index) != handle
+        || handle_state[index] != STATE_OUT || record_kind(index) != kind || record_due(index) != sent_step[index])
+      return;
+    wait_cycles = int'(cycle - accept_cycle[index]);
+    if (kind == KIND_EGRESS) begin
+      known_egress++;
+      if (wait_cycles > known_egress_max)
+        known_egress_max = wait_cycles;
+    end else begin
+      known_free++;
+      if (wait_cycles > known_free_max)
+        known_free_max = wait_cycles;
+    end
+  endtask
+
   task automatic monitor_ports();
     int index;
     if (debug)
@@ -726,10 +759,17 @@
         fail($sformatf("fragment handle %08h accepted twice", frag_data[356:325]));
       handle_state[index] = STATE_OUT;
       accept_cycle[index] = cycle;
+      if (offer_unbroken && last_accept >= 0) begin
+        loaded_cycles += cycle - last_accept;
+        loaded_fragments++;
+      end
+      offer_unbroken = 1'b1;
       if (first_accept < 0)
         first_accept = cycle;
       last_accept = cycle;
       fragments_accepted++;
+    end else if (!frag_valid) begin
+      offer_unbroken = 1'b0;
     end
 
     if (!ignore_outputs && core_started) begin
@@ -744,6 +784,10 @@
             latency_max = int'(cycle - accept_cycle[index]);
         end
       end
+      if (egr_valid && !(previous_egr_valid && !previous_egr_ready))
+        known_wait(int'(egr_data[15:0]), egr_data[31:0], KIND_EGRESS);
+      if (free_valid && !(previous_free_valid && !previous_free_ready))
+        known_wait(int'(free_handle[15:0]), free_handle, KIND_FREE);
       if (egr_valid && egr_ready)
         leave(egr_data[31:0], ORDER_EGRESS, egr_data);
       if (free_valid && free_ready)
@@ -791,6 +835,7 @@
   localparam int SETS = 256;
 
   int     visit_limit = 1024;
+  bit     walk_watch = 1'b0;
   bit     walk_enabled = 1'b0;
   longint walk_from = 0;
   longint walk_enabled_cycles = 0;
@@ -824,7 +869,7 @@
   task automatic monitor_walker();
     int set;
     logic [63:0] word;
-    if (!(dut.u_walker.rst_n && dut.u_walker.enable)) begin
+    if (!(walk_watch && dut.u_walker.rst_n && dut.u_walker.enable)) begin
       if (walk_enabled)
         foreach (last_read[w, s])
           walk_gap(w, s, cycle, "unread when enable fell");
@@ -881,11 +926,60 @@
     return (word[1:0] != 2'd0) && !waiting;
   endfunction
 
+  // Withheld slots
+  // A slot is withheld when the scheduler's hold is high at a grant cycle while no BIST has started,
+  // which leaves only the walker's request.
+  longint grant_cycles = 0;
+  longint slots_withheld = 0;
+  int     withheld_run = 0;
+  int     withheld_run_max = 0;
+  int     queue_peak = 0;
+
+  task automatic monitor_slots();
+    if (!walk_watch)
+      return;
+    if (int'(dut.u_walker.used) > queue_peak)
+      queue_peak = int'(dut.u_walker.used);
+    if (!(dut.u_sched.phase && dut.u_sched.loaded) || dut.bist_started)
+      return;
+    grant_cycles++;
+    if (dut.u_sched.hold) begin
+      slots_withheld++;
+      withheld_run++;
+      if (withheld_run > withheld_run_max)
+        withheld_run_max = withheld_run;
+    end else begin
+      withheld_run = 0;
+    end
+  endtask
+
+  // each test of a run starts its own counts once the block is back from its resets
+  task automatic walker_forget();
+    walk_watch = 1'b1;
+    walk_enabled = 1'b0;
+    walk_from = cycle;
+    walk_enabled_cycles = 0;
+    walk_stretches = 0;
+    for (int w = 0; w < 2; w++) begin
+      walk_reads[w] = 0;
+      walk_passes[w] = 0;
+      walk_bad_passes[w] = 0;
+      walk_gap_max[w] = 0;
+      walk_violations[w] = 0;
+    end
+    grant_cycles = 0;
+    slots_withheld = 0;
+    withheld_run = 0;
+    withheld_run_max = 0;
+    queue_peak = 0;
+  endtask
+
   task automatic walker_report();
     if (walk_enabled)
       foreach (last_read[w, s])
         walk_gap(w, s, cycle + 1, "unread at the end of the run");
     walk_enabled = 1'b0;
+    walk_watch = 1'b0;
     if (walk_enabled_cycles == 0)
       fail("walker: enable never high");
     else if (walk_reads[0] + walk_reads[1] == 0)
@@ -894,6 +988,8 @@
       $display("walker way %0d: %0d reads and %0d sets passed in %0d cycles with enable high (rises %0d), largest gap %0d cycles, %0d gaps over %0d, %0d passes of a context that can age",
                w, walk_reads[w], walk_passes[w], walk_enabled_cycles, walk_stretches, walk_gap_max[w],
                walk_violations[w], visit_limit, walk_bad_passes[w]);
+    $display("walker slots: %0d of %0d grant cycles withheld, longest run %0d, eviction queue peak %0d",
+             slots_withheld, grant_cycles, withheld_run_max, queue_peak);
   endtask
 `endif
 
@@ -1659,6 +1755,7 @@
           if (index >= HANDLE_LIMIT || record_handle(index) != word[356:325])
             abort($sformatf("step %0d: fragment handle %08h does not match the expected file", step, word[356:325]));
           fragment_sent[index] = word[383:0];
+          sent_step[index] = step;
           pushed[index] = 1'b1;
           fragment.data = word[383:0];
           fragment.index = index;
@@ -1684,6 +1781,13 @@
         end
         OP_WAIT:
           wait_core(int'(word[503:480]));
+        OP_WAIT_UNTIL: begin
+          if (cycle > core_reset_release + longint'(word[503:480]))
+            fail($sformatf("step %0d: already %0d cycles after the core reset, past %0d", step,
+                           cycle - core_reset_release, word[503:480]));
+          while (cycle < core_reset_release + longint'(word[503:480]))
+            @(core_after);
+        end
         OP_SYNC:
           wait_quiet(step, int'(word[503:480]));
         OP_CORE_RESET: begin
@@ -1761,6 +1865,26 @@
     abort("stimulus has no end step");
   endtask
 
+  function automatic bit attack_run(input string name);
+    return name == "flood" || name == "hammer" || name == "flood_hammer" || name == "pause_stream"
+           || name == "stale_tick" || name == "stale_hammer";
+  endfunction
+
+  task automatic attack_figures();
+    int wait_max;
+    $display("attack load: %0d fragments back to back in %0d cycles; known verdict: %0d to egress (longest %0d cycles), %0d freed (longest %0d cycles)",
+             loaded_fragments, loaded_cycles, known_egress, known_egress_max, known_free, known_free_max);
+    if (loaded_fragments == 0)
+      fail("no fragment offered back to back, so no rate");
+    else
+      $display("FIGURE %s_frag_cycles %0.3f", test_name, real'(loaded_cycles) / real'(loaded_fragments));
+    wait_max = known_egress_max > known_free_max ? known_egress_max : known_free_max;
+    if (known_egress + known_free == 0)
+      fail("no fragment with a known verdict, so no wait");
+    else
+      $display("FIGURE %s_wait_cycles %0d", test_name, wait_max);
+  endtask
+
   task automatic finish_run(input logic [511:0] word, input int step);
     int verdicts_in_window;
     int slots;
@@ -1802,6 +1926,14 @@
           fail($sformatf("slot_cycles %0.3f above 2.0", slot_cycles));
       end
     end
+    // the minimum-fragment workload must keep every slot
+`ifdef BENCH_WHITEBOX
+    if (word[480] && slots_withheld > 0)
+      fail($sformatf("walker: %0d slots withheld in the slot-rate run, longest run %0d", slots_withheld,
+                     withheld_run_max));
+`endif
+    if (attack_run(test_name))
+      attack_figures();
     if (word[481]) begin
       if (latency_samples == 0)
         fail("no latency samples");
@@ -1812,23 +1944,25 @@
     end
   endtask
 
-  // power-up and the run
-  initial begin
-    string stimulus_path;
-    string expected_path;
-    debug = $test$plusargs("debug");
-`ifdef BENCH_FAULT
-    if ($test$plusargs("fault=latency"))
-      latency_limit = 5;
-`ifdef BENCH_WHITEBOX
-    if ($test$plusargs("fault=visit_bound"))
-      visit_limit = 128;
-`endif
-`endif
-    if (!$value$plusargs("test=%s", test_name)) begin
-      $display("BENCH FAIL no +test");
-      $finish;
+  // Per-run state
+  // A plusarg such as +test=latency,flood runs several tests in turn. Every domain is reset between
+  // them and the bench forgets all that it learned, so each test starts as from power-up.
+  string  tests [$];
+  longint test_start = 0;
+
+  function automatic void split_tests(input string list);
+    int first;
+    first = 0;
+    for (int n = 0; n <= list.len(); n++) begin
+      if (n == list.len() || list[n] == ",") begin
+        if (n > first)
+          tests.push_back(list.substr(first, n - 1));
+        first = n + 1;
+      end
     end
+  endfunction
+
+  task automatic forget_run();
     foreach (handle_state[n]) begin
       handle_state[n] = STATE_IDLE;
       pushed[n] = 1'b0;
@@ -1841,12 +1975,56 @@
       generation_known[n] = 1'b0;
     foreach (steps[n])
       steps[n] = {OP_UNREAD, 504'd0};
+    either_choice.delete();
+    order_last.delete();
+    auto_list.delete();
+    verdict_accepts.delete();
+    ignore_outputs = 1'b0;
+    finished = 1'b0;
+    ready_egress = 256;
+    ready_free = 256;
+    ready_request = 256;
+    backpressure_until = 0;
+    verdicts_pushed = 0;
+    verdicts_accepted = 0;
+
+    first_accept = -1;
+    last_accept = -1;
+    fragments_accepted = 0;
+    latency_max = -1;
+    latency_samples = 0;
+    evictions_read = '0;
+    stall_ready = 0;
+    stall_offer = 0;
+    verdict_wait = 0;
+    offer_unbroken = 1'b0;
+    loaded_cycles = 0;
+    loaded_fragments = 0;
+    known_egress = 0;
+    known_free = 0;
+    known_egress_max = -1;
+    known_free_max = -1;
+
+    checked_egress = 0;
+    checked_free = 0;
+    checked_requests = 0;
+    checked_order = 0;
+    checked_reads = 0;
+    checked_tap = 0;
+    sweeps_done = 0;
+  endtask
+
+  task automatic load_run();
+    string stimulus_path;
+    string expected_path;
     stimulus_path = {"tests/cases/", test_name, ".stim.hex"};
     expected_path = {"tests/cases/", test_name, ".expect.hex"};
     $readmemh(stimulus_path, steps);
     $readmemh(expected_path, expected);
+  endtask
 
-    // resets: ctrl and TAP first, so the core loads the reset secret on its release
+  // resets: ctrl and TAP first, so the core loads the reset secret on its release
+  task automatic power_up();
     repeat (12) @(ctrl_sample);
     ctrl_rst_n <= #DRIVE 1'b1;
     trst_n = 1'b1;
@@ -1855,14 +2033,65 @@
     core_rst_n <= #DRIVE 1'b1;
     core_reset_release = cycle;
     core_reset_released = 1'b1;
+  endtask
+
+  // the ctrl reset ends about 20 core cycles before the core reset, as at power-up
+  task automatic restart();
+    fork
+      core_reset_pulse(40, 1'b0, -1);
+      ctrl_reset_pulse(6, 1'b0);
+      begin
+        #7.3;
+        trst_n = 1'b0;
+        #30.0;
+        trst_n = 1'b1;
+        tap_idle_known = 1'b0;
+      end
+    join
+  endtask
 
-    run_steps();
-    finished = 1'b1;
-    $display("checked: %0d fragments, %0d egress, %0d freed, %0d requests, %0d in order, %0d verdicts, %0d register reads, %0d TAP reads, %0d sweeps, %0d core cycles",
-             fragments_accepted, checked_egress, checked_free, checked_requests, checked_order, verdicts_accepted,
-             checked_reads, checked_tap, sweeps_done, cycle);
-    if (aborted)
-      wait (1'b0);
+  // power-up and the run
+  initial begin
+    string test_list;
+    debug = $test$plusargs("debug");
+`ifdef BENCH_FAULT
+    if ($test$plusargs("fault=latency"))
+      latency_limit = 5;
+`ifdef BENCH_WHITEBOX
+    if ($test$plusargs("fault=visit_bound"))
+      visit_limit = 128;
+`endif
+`endif
+    if (!$value$plusargs("test=%s", test_list)) begin
+      $display("BENCH FAIL no +test");
+      $finish;
+    end
+    split_tests(test_list);
+    if (tests.size() == 0) begin
+      $display("BENCH FAIL no test in +test=%s", test_list);
+      $finish;
+    end
+
+    foreach (tests[n]) begin
+      test_name = tests[n];
+      forget_run();
+      load_run();
+      test_start = cycle;
+      if (n == 0)
+        power_up();
+      else
+        restart();
+`ifdef BENCH_WHITEBOX
+      walker_forget();
+`endif
+      run_steps();
+      finished = 1'b1;
+      $display("checked: %0d fragments, %0d egress, %0d freed, %0d requests, %0d in order, %0d verdicts, %0d register reads, %0d TAP reads, %0d sweeps, %0d core cycles",
+               fragments_accepted, checked_egress, checked_free, checked_requests, checked_order, verdicts_accepted,
+               checked_reads, checked_tap, sweeps_done, cycle - test_start);
+      if (aborted)
+        wait (1'b0);
+    end
     if (errors == 0)
       $display("BENCH PASS");
     else
