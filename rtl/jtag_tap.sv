// IEEE 1149.1 TAP with a 4-bit instruction register, IDCODE, BYPASS and the memory BIST
// control and status registers. All data registers share one 32-bit shift register, and tdi
// enters at the top bit of the selected register. Done and running come from the core clock
// through synchronizers. The fail bits are sampled once, at the rise of the synchronized done,
// and shown with done only after done has been seen high again at the core after the sample.
module jtag_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic [9:0] mbist_mask,
  output logic       mbist_start,
  input  logic [9:0] mbist_fail,
  input  logic       mbist_done,
  input  logic       mbist_running
);

  // Controller states
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1565_2001;
  localparam logic [9:0] MASK_RESET = 10'h3FF;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        done_sync;
  logic        running_sync;
  logic [1:0]  done_count;
  logic        done_held;
  logic [9:0]  fail_held;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // BIST status from the core clock
  sync_2ff u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_done),
    .q     (done_sync)
  );

  sync_2ff u_running_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_running),
    .q     (running_sync)
  );

  // Status held for capture
  // A core reset or a new START clears done and the fail bits together, at any time. The fail
  // bits are sampled at the first edge with the synchronized done high, and done is shown only
  // after three more edges with it high, the last of which saw the core's done one edge after the
  // sample. The core had therefore not yet cleared the bits when they were taken. Until then, and
  // from the edge where the synchronized done falls, the capture shows no fail bit.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_count <= '0;
      done_held <= 1'b0;
      fail_held <= '0;
    end else if (!done_sync) begin
      done_count <= '0;
      done_held <= 1'b0;
      fail_held <= '0;
    end else begin
      if (done_count == 2'd0) begin
        fail_held <= mbist_fail;
      end
      if (done_count != 2'd3) begin
        done_count <= done_count + 2'd1;
      end
      done_held <= (done_count == 2'd3);
    end
  end

  // Data registers
  always_comb begin
    case (ir)
      IR_IDCODE:     dr_capture = IDCODE_VALUE;
      IR_MBIST_CTRL: dr_capture = {21'b0, mbist_start, mbist_mask};
      IR_MBIST_STAT: dr_capture = {20'b0, running_sync, done_held, fail_held & {10{done_held}}};
      default:       dr_capture = 32'b0;
    endcase
  end

  always_comb begin
    case (ir)
      IR_IDCODE:     dr_shifted = {tdi, dr_shift[31:1]};
      IR_MBIST_CTRL: dr_shifted = {21'b0, tdi, dr_shift[10:1]};
      IR_MBIST_STAT: dr_shifted = {20'b0, tdi, dr_shift[11:1]};
      default:       dr_shifted = {31'b0, tdi};
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // MBIST_CTRL takes its update on the rising edge that leaves Update-DR. Test-Logic-Reset
  // returns it to the reset value, which clears START and so aborts a run.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_mask <= MASK_RESET;
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_mask <= MASK_RESET;
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      mbist_mask <= dr_shift[9:0];
      mbist_start <= dr_shift[10];
    end
  end

  // Test data out, on the falling edge
  // tdo has no output enable, so it is held at 0 outside Shift-IR and Shift-DR.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
