// Pace logic and scheduler hold of the walker slot, written against the released netlist. The
// released flip-flops have only an inverted output (QN), so their values come in inverted. The
// registers and their behaviour are those of the patched age_walker, whose names the ECO gives them.
module walker_slot_pace (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] walk_addr_n,
  input  logic [2:0]  used_n,
  input  logic [1:0]  read_pending_n,
  input  logic [1:0]  post_n,
  input  logic        open_n,
  input  logic        close_inputs_n,
  input  logic        bist_started,
  output logic        hold
);

  localparam logic [2:0] PACE_LAST = 3'd6;
  localparam logic [2:0] SLOT_SPACING = 3'd5;
  localparam logic [6:0] BEHIND = 7'd120;

  logic            enable;
  logic [2:0]      used;
  logic [2:0]      in_flight;
  logic            quiet;
  logic [2:0]      pace_count;
  logic            pace_tick;
  logic [1:0][6:0] pace;
  logic [1:0][6:0] walk_pair;
  logic [1:0][6:0] lead;
  logic [1:0]      ahead;
  logic [1:0]      behind;
  logic            slot_raise;
  logic [2:0]      slot_wait;
  logic            walk_slot_req;

  // released registers
  assign enable = !open_n && close_inputs_n;
  assign used = ~used_n;
  assign in_flight = 3'(!read_pending_n[0]) + 3'(!read_pending_n[1]) + 3'(!post_n[0]) + 3'(!post_n[1]);
  assign quiet = (used == 3'd0) && (in_flight <= 3'd2);
  assign walk_pair[0] = ~walk_addr_n[7:1];
  assign walk_pair[1] = ~walk_addr_n[15:9];

  // pace
  assign pace_tick = enable && (pace_count == PACE_LAST);

  for (genvar w = 0; w < 2; w++) begin : g_pace
    assign lead[w] = walk_pair[w] - pace[w];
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

  // request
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

  // scheduler hold, beside the BIST run
  assign hold = bist_started || walk_slot_req;

endmodule
