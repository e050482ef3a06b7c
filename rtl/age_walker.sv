// Epoch counter and background age walker. Each way has its own walk pointer and reads the
// state word of its next context whenever the way's state macro has a free edge, which costs no
// slot. The age check of the word read is registered, and a stale context then goes into a short
// eviction queue for the scheduler, whose eviction slot checks the age again, so a context that
// changed after the walk read it is left alone.
//
// Only a candidate can be stale: a context that is neither free nor waiting for its verdict
// (state bits 1:0 not free, and not state bit 0 with state bit 2). A candidate map of one bit for
// each pair of sets of a way lets the walk pass a pair with no candidate in one cycle without a
// read. A state write that leaves a candidate sets its pair's bit, one cycle after the write
// lands. The bit is cleared when the walk has read both sets of the pair, found no candidate and
// seen no such write to the pair since the first of the two reads was granted. A set bit never
// hides a candidate, so the map only saves reads.
//
// The walk only takes edges that the slots leave free, and a stream of fragments on one way can
// leave it none. A pace pointer per way therefore steps one pair every 7 cycles, and a walk that
// falls eight pairs behind it asks the scheduler to withhold a slot, whose two state edges are free
// for both walks. The pace pointer is pulled along while the walk is two pairs ahead, so that a
// walk cannot bank a lead and then fall a whole round behind.
module age_walker (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic [4:0]      epoch_shift,
  input  logic [4:0]      age_limit,
  output logic [4:0]      epoch,
  output logic [31:0]     fresh_next,
  output logic [1:0]      walk_req,
  output logic [1:0][7:0] walk_addr,
  input  logic [1:0]      walk_gnt,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0][63:0] state_rdata,
  // the slot pipeline's state writes, for the candidate map
  input  logic [1:0]      state_we,
  input  logic [1:0][7:0] state_waddr,
  input  logic [1:0][63:0] state_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic            evict_valid,
  output logic            evict_way,
  output logic [7:0]      evict_set,
  input  logic            evict_pop,
  output logic            walk_slot_req,
  output logic            empty
);

  localparam int QUEUE = 4;
  localparam int PAIRS = 128;

  function automatic logic candidate(logic [2:0] state);
    return (state[1:0] != 2'd0) && !(state[0] && state[2]);
  endfunction

  logic [31:0]        fresh;
  logic [23:0]        ticks;
  logic [23:0]        tick_mask;
  logic               tick;
  logic [1:0]         read_pending;
  logic [1:0][7:0]    read_set;
  logic [1:0]         stale;
  logic [1:0][7:0]    stale_set;
  logic [1:0]         post;
  logic [QUEUE-1:0][8:0] queue;
  logic [2:0]         used;
  logic [2:0]         used_next;
  logic [2:0]         base;
  logic [2:0]         in_flight;

  // Epoch counter
  for (genvar i = 0; i < 24; i++) begin : g_mask
    assign tick_mask[i] = (5'(i) < epoch_shift);
  end
  assign tick = &(ticks | ~tick_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticks <= '0;
      epoch <= '0;
    end else begin
      ticks <= tick ? 24'd0 : ticks + 24'd1;
      if (tick) begin
        epoch <= epoch + 5'd1;
      end
    end
  end

  // Ages that are not yet stale
  // The context pipeline checks ages one cycle ahead, so it takes the next value.
  for (genvar a = 0; a < 32; a++) begin : g_fresh
    assign fresh_next[a] = ((epoch - 5'(a)) < age_limit);
  end

  always_ff @(posedge clk) begin
    fresh <= fresh_next;
  end

  // Walk
  // A read is asked for only while the queue has room for every post still in flight, and never
  // in a cycle in which the walk passes a pair without candidates.
  logic [1:0][PAIRS-1:0] dirty;
  logic [1:0][PAIRS-1:0] dirty_after;
  logic [1:0]            marked;
  logic [1:0][6:0]       marked_pair;
  logic [1:0]            clean_q;
  logic [1:0]            pass;
  logic [1:0]            keep;
  logic [1:0]            read_cand;
  logic [1:0]            mark_here;
  logic [1:0]            mark_read;
  logic [1:0]            clear;
  logic [1:0][7:0]       walk_next;

  assign in_flight = 3'(read_pending[0]) + 3'(read_pending[1]) + 3'(stale[0]) + 3'(stale[1]);
  for (genvar w = 0; w < 2; w++) begin : g_walk
    // each bit with its successor, so that the bit of the next pair is selected by the pointer
    for (genvar i = 0; i < PAIRS; i++) begin : g_after
      assign dirty_after[w][i] = dirty[w][(i + 1) % PAIRS];
    end

    // A write that left a candidate, registered: its pair's bit is set on the next edge, and until
    // then the registered write stands in for the bit.
    assign mark_here[w] = marked[w] && (marked_pair[w] == walk_addr[w][7:1]);
    assign mark_read[w] = marked[w] && (marked_pair[w] == read_set[w][7:1]);
    assign pass[w] = enable && clean_q[w] && !mark_here[w];
    assign walk_req[w] = enable && !pass[w] && ((4'(used) + 4'(in_flight)) <= 4'd2);
    assign post[w] = stale[w];
    assign walk_next[w] = walk_addr[w] + (pass[w] ? 8'd2 : {7'd0, walk_gnt[w]});
    assign read_cand[w] = read_pending[w] && candidate(state_rdata[w][2:0]);
    // the second read of a pair has come back with no candidate in the pair
    assign clear[w] = read_pending[w] && read_set[w][0] && !(keep[w] || read_cand[w] || mark_read[w]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walk_addr[w] <= '0;
        read_pending[w] <= 1'b0;
        stale[w] <= 1'b0;
        marked[w] <= 1'b0;
        clean_q[w] <= 1'b0;
        keep[w] <= 1'b0;
        dirty[w] <= '0;
      end else begin
        read_pending[w] <= walk_gnt[w];
        // Pending or deny with bit 2 set has a request outstanding and is never stale
        stale[w] <= read_pending[w] && (state_rdata[w][1:0] != 2'd0) && !fresh[state_rdata[w][63:59]]
                    && !(state_rdata[w][0] && state_rdata[w][2]);
        walk_addr[w] <= walk_next[w];
        marked[w] <= state_we[w] && candidate(state_wdata[w][2:0]);
        // The pointer's pair is clean when the walk stands at its first set and neither the bit nor
        // a registered write marks it. A pointer that stays keeps its answer until a write marks
        // the pair; a clear on this edge belongs to the pair behind the pointer.
        if (pass[w] || (walk_gnt[w] && walk_addr[w][0])) begin
          clean_q[w] <= !dirty_after[w][walk_addr[w][7:1]]
                        && !(marked[w] && (marked_pair[w] == walk_addr[w][7:1] + 7'd1));
        end else if (walk_gnt[w]) begin
          clean_q[w] <= 1'b0;
        end else begin
          clean_q[w] <= clean_q[w] && !mark_here[w];
        end
        // A pair's reads see every write that landed before the first of them was granted
        if (walk_gnt[w] && !walk_addr[w][0]) begin
          keep[w] <= 1'b0;
        end else begin
          keep[w] <= keep[w] || read_cand[w] || mark_read[w];
        end
        for (int i = 0; i < PAIRS; i++) begin
          if (marked[w] && (marked_pair[w] == 7'(i))) begin
            dirty[w][i] <= 1'b1;
          end else if (clear[w] && (read_set[w][7:1] == 7'(i))) begin
            dirty[w][i] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      marked_pair[w] <= state_waddr[w][7:1];
      if (walk_gnt[w]) begin
        read_set[w] <= walk_addr[w];
      end
      stale_set[w] <= read_set[w];
    end
  end

  // Eviction queue, entry 0 at the head
  assign base = used - 3'(evict_pop);
  assign used_next = base + 3'(post[0]) + 3'(post[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (post[0] && (3'(i) == base)) begin
        queue[i] <= {1'b0, stale_set[0]};
      end else if (post[1] && (3'(i) == base + 3'(post[0]))) begin
        queue[i] <= {1'b1, stale_set[1]};
      end else if (evict_pop && (i < QUEUE - 1)) begin
        queue[i] <= queue[(i < QUEUE - 1) ? i + 1 : i];
      end
    end
  end

  // Pace
  // A request lasts two cycles, so that it covers exactly one grant, and the next one can be raised
  // six cycles after it, so that at most one slot in three is withheld. No request is made while an
  // eviction is queued or the walk waits for room, so that the posted evictions take those slots.
  // A table that goes stale at one epoch tick is then cleared at one eviction a slot.
  localparam logic [2:0] PACE_LAST = 3'd6;
  localparam logic [2:0] SLOT_SPACING = 3'd5;
  // eight pairs behind, as a 7-bit difference
  localparam logic [6:0] BEHIND = 7'd120;

  logic [2:0]      pace_count;
  logic            pace_tick;
  logic [1:0][6:0] pace;
  logic [1:0][6:0] lead;
  logic [1:0]      ahead;
  logic [1:0]      behind;
  logic            quiet;
  logic            slot_raise;
  logic [2:0]      slot_wait;

  assign pace_tick = enable && (pace_count == PACE_LAST);
  assign quiet = (used == 3'd0) && (in_flight <= 3'd2);

  for (genvar w = 0; w < 2; w++) begin : g_pace
    assign lead[w] = walk_addr[w][7:1] - pace[w];
    assign ahead[w] = !lead[w][6] && (lead[w] >= 7'd2);
    assign behind[w] = lead[w][6] && (lead[w] <= BEHIND);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pace[w] <= '0;
      end else if (enable && (pace_tick || ahead[w])) begin
        pace[w] <= pace[w] + 7'd1;
      end
    end
  end

  assign slot_raise = enable && (behind != 2'b00) && quiet && (slot_wait == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_count <= '0;
      slot_wait <= '0;
      walk_slot_req <= 1'b0;
    end else begin
      if (enable) begin
        pace_count <= pace_tick ? 3'd0 : pace_count + 3'd1;
      end
      if (slot_raise) begin
        slot_wait <= SLOT_SPACING;
      end else if (slot_wait != 3'd0) begin
        slot_wait <= slot_wait - 3'd1;
      end
      walk_slot_req <= slot_raise || (enable && quiet && (slot_wait == SLOT_SPACING));
    end
  end

  assign evict_valid = (used != '0);
  assign evict_way = queue[0][8];
  assign evict_set = queue[0][7:0];
  assign empty = (used == '0) && (stale == 2'b00) && (read_pending == 2'b00);

endmodule
