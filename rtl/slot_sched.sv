// Slot scheduler. A slot is two core cycles, and a grant is decided in the second cycle of a
// slot and registered as the next slot's read address. After a core reset it first grants the
// 256 sweep slots that free every context, then each slot goes to a verdict, an eviction or a
// fragment in that order, and only when every resource that the slot's write-back may use is
// reserved for it. While hold is high (a BIST run, or a slot withheld for the age walker) nothing
// is granted.
module slot_sched (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic       frag_valid,
  input  logic       frag_first,
  input  logic [7:0][3:0] frag_set_parts,
  output logic       frag_pop,
  input  logic       verdict_valid,
  input  logic [12:0] verdict_tag,
  input  logic       verdict_permit,
  input  logic [7:0] verdict_action,
  output logic       verdict_pop,
  input  logic       evict_valid,
  input  logic       evict_way,
  input  logic [7:0] evict_set,
  output logic       evict_pop,
  input  logic       policy_ok,
  input  logic       egress_ok,
  input  logic       free_ok,
  input  logic       hold_ok0,
  input  logic       hold_ok1,
  input  logic       job_ok,
  output logic       frag_take,
  output logic       policy_take,
  output logic       job_take,
  input  logic       pipe_busy,
  output logic       phase,
  output logic       open,
  output logic       secret_load,
  output logic       a_valid,
  output logic [1:0] a_kind,
  output logic [7:0] a_set,
  output logic       a_way,
  output logic [3:0] a_gen,
  output logic       a_permit,
  output logic [7:0] a_action
);

  localparam logic [1:0] KIND_FRAG = 2'd0;
  localparam logic [1:0] KIND_VERDICT = 2'd1;
  localparam logic [1:0] KIND_EVICT = 2'd2;
  localparam logic [1:0] KIND_SWEEP = 2'd3;

  logic       loaded;
  logic       sweeping;
  logic [7:0] sweep_set;
  logic       grant_cycle;
  logic       sweep_grant;
  logic       frag_can;
  logic       verdict_grant;
  logic       evict_grant;
  logic       frag_grant;

  // Slot phase and reset sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      loaded <= 1'b0;
      sweeping <= 1'b1;
      sweep_set <= '0;
      open <= 1'b0;
    end else begin
      phase <= !phase;
      loaded <= 1'b1;
      if (sweep_grant) begin
        sweep_set <= sweep_set + 8'd1;
        if (sweep_set == 8'hFF) begin
          sweeping <= 1'b0;
        end
      end
      if (!sweeping && !a_valid && !pipe_busy) begin
        open <= 1'b1;
      end
    end
  end

  assign secret_load = !loaded;

  // Grant
  assign grant_cycle = phase && loaded && !hold;
  assign sweep_grant = grant_cycle && sweeping;
  assign frag_can = frag_valid && egress_ok && free_ok && hold_ok0 && hold_ok1 && job_ok
                    && (!frag_first || policy_ok);
  assign verdict_grant = grant_cycle && open && verdict_valid && job_ok;
  assign evict_grant = grant_cycle && open && !verdict_valid && evict_valid && job_ok;
  assign frag_grant = grant_cycle && open && !verdict_valid && !evict_valid && frag_can;

  assign frag_pop = frag_grant;
  assign verdict_pop = verdict_grant;
  assign evict_pop = evict_grant;
  assign frag_take = frag_grant;
  assign policy_take = frag_grant && frag_first;
  assign job_take = verdict_grant || evict_grant || frag_grant;

  // Slot register for the read and decode stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (phase) begin
      a_valid <= sweep_grant || verdict_grant || evict_grant || frag_grant;
    end
  end

  // The fragment's set goes from the hash into a register of its own, as partial sums, and the
  // slot's set is completed and picked in R, so the grant priority and the last XOR levels stay
  // off the hash path.
  logic [7:0][3:0] a_frag_parts;
  logic [7:0]      a_frag_set;
  logic [7:0]      a_other_set;

  always_ff @(posedge clk) begin
    if (phase) begin
      a_frag_parts <= frag_set_parts;
      if (sweep_grant) begin
        a_kind <= KIND_SWEEP;
        a_other_set <= sweep_set;
      end else if (verdict_valid) begin
        a_kind <= KIND_VERDICT;
        a_other_set <= verdict_tag[11:4];
      end else if (evict_valid) begin
        a_kind <= KIND_EVICT;
        a_other_set <= evict_set;
      end else begin
        a_kind <= KIND_FRAG;
      end
      a_way <= verdict_valid ? verdict_tag[12] : evict_way;
      a_gen <= verdict_tag[3:0];
      a_permit <= verdict_permit;
      a_action <= verdict_action;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_set
    assign a_frag_set[j] = ^a_frag_parts[j];
  end

  assign a_set = (a_kind == KIND_FRAG) ? a_frag_set : a_other_set;

endmodule
