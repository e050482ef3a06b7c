--- a/rtl/age_walker.sv
+++ b/rtl/age_walker.sv
@@ -11,6 +11,12 @@
 // lands. The bit is cleared when the walk has read both sets of the pair, found no candidate and
 // seen no such write to the pair since the first of the two reads was granted. A set bit never
 // hides a candidate, so the map only saves reads.
+//
+// The walk only takes edges that the slots leave free, and a stream of fragments on one way can
+// leave it none. A pace pointer per way therefore steps one pair every 7 cycles, and a walk that
+// falls eight pairs behind it asks the scheduler to withhold a slot, whose two state edges are free
+// for both walks. The pace pointer is pulled along while the walk is two pairs ahead, so that a
+// walk cannot bank a lead and then fall a whole round behind.
 module age_walker (
   input  logic            clk,
   input  logic            rst_n,
@@ -33,6 +39,7 @@
   output logic            evict_way,
   output logic [7:0]      evict_set,
   input  logic            evict_pop,
+  output logic            walk_slot_req,
   output logic            empty
 );
 
@@ -197,6 +204,63 @@
     end
   end
 
+  // Pace
+  // A request lasts two cycles, so that it covers exactly one grant, and the next one can be raised
+  // six cycles after it, so that at most one slot in three is withheld. No request is made while an
+  // eviction is queued or the walk waits for room, so that the posted evictions take those slots.
+  // A table that goes stale at one epoch tick is then cleared at one eviction a slot.
+  localparam logic [2:0] PACE_LAST = 3'd6;
+  localparam logic [2:0] SLOT_SPACING = 3'd5;
+  // eight pairs behind, as a 7-bit difference
+  localparam logic [6:0] BEHIND = 7'd120;
+
+  logic [2:0]      pace_count;
+  logic            pace_tick;
+  logic [1:0][6:0] pace;
+  logic [1:0][6:0] lead;
+  logic [1:0]      ahead;
+  logic [1:0]      behind;
+  logic            quiet;
+  logic            slot_raise;
+  logic [2:0]      slot_wait;
+
+  assign pace_tick = enable && (pace_count == PACE_LAST);
+  assign quiet = (used == 3'd0) && (in_flight <= 3'd2);
+
+  for (genvar w = 0; w < 2; w++) begin : g_pace
+    assign lead[w] = walk_addr[w][7:1] - pace[w];
+    assign ahead[w] = !lead[w][6] && (lead[w] >= 7'd2);
+    assign behind[w] = lead[w][6] && (lead[w] <= BEHIND);
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        pace[w] <= '0;
+      end else if (enable && (pace_tick || ahead[w])) begin
+        pace[w] <= pace[w] + 7'd1;
+      end
+    end
+  end
+
+  assign slot_raise = enable && (behind != 2'b00) && quiet && (slot_wait == 3'd0);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pace_count <= '0;
+      slot_wait <= '0;
+      walk_slot_req <= 1'b0;
+    end else begin
+      if (enable) begin
+        pace_count <= pace_tick ? 3'd0 : pace_count + 3'd1;
+      end
+      if (slot_raise) begin
+        slot_wait <= SLOT_SPACING;
+      end else if (slot_wait != 3'd0) begin
+        slot_wait <= slot_wait - 3'd1;
+      end
+      walk_slot_req <= slot_raise || (enable && quiet && (slot_wait == SLOT_SPACING));
+    end
+  end
+
   assign evict_valid = (used != '0);
   assign evict_way = queue[0][8];
   assign evict_set = queue[0][7:0];
--- a/rtl/slot_sched.sv
+++ b/rtl/slot_sched.sv
@@ -2,11 +2,12 @@
 // slot and registered as the next slot's read address. After a core reset it first grants the
 // 256 sweep slots that free every context, then each slot goes to a verdict, an eviction or a
 // fragment in that order, and only when every resource that the slot's write-back may use is
-// reserved for it.
+// reserved for it. While hold is high (a BIST run, or a slot withheld for the age walker) nothing
+// is granted.
 module slot_sched (
   input  logic       clk,
   input  logic       rst_n,
-  input  logic       bist_block,
+  input  logic       hold,
   input  logic       frag_valid,
   input  logic       frag_first,
   input  logic [7:0][3:0] frag_set_parts,
@@ -83,7 +84,7 @@
   assign secret_load = !loaded;
 
   // Grant
-  assign grant_cycle = phase && loaded && !bist_block;
+  assign grant_cycle = phase && loaded && !hold;
   assign sweep_grant = grant_cycle && sweeping;
   assign frag_can = frag_valid && egress_ok && free_ok && hold_ok0 && hold_ok1 && job_ok
                     && (!frag_first || policy_ok);
--- a/rtl/vru.sv
+++ b/rtl/vru.sv
@@ -293,6 +293,7 @@
   logic [7:0]      evict_set;
   logic            evict_pop;
   logic            walker_empty;
+  logic            walk_slot_req;
   logic [1:0][63:0] state_rdata;
   logic [1:0]        state_we;
   logic [1:0][7:0]   state_addr;
@@ -317,10 +318,13 @@
     .evict_way   (evict_way),
     .evict_set   (evict_set),
     .evict_pop   (evict_pop),
+    .walk_slot_req (walk_slot_req),
     .empty       (walker_empty)
   );
 
   // Scheduler
+  // A slot withheld for the walker grants nothing, like a BIST run
+  logic       sched_hold;
   logic       policy_ok;
   logic       egress_ok;
   logic       free_ok;
@@ -339,10 +343,12 @@
   logic       a_permit;
   logic [7:0] a_action;
 
+  assign sched_hold = bist_started || walk_slot_req;
+
   slot_sched u_sched (
     .clk            (core_clk),
     .rst_n          (core_rst_sync_n),
-    .bist_block     (bist_started),
+    .hold           (sched_hold),
     .frag_valid     (head_valid),
     .frag_first     (head_first),
     .frag_set_parts (head_set_parts),
