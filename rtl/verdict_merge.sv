// Verdict port register and two-entry queue for the scheduler. The port word is registered
// before any logic, so the ready flop counts one word in flight beyond the queue's contents.
// Once memory BIST has started, every verdict is taken and discarded, because the run
// overwrites the generations.
module verdict_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,
  input  logic        discard_all,
  input  logic        acl_vd_valid,
  output logic        acl_vd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] acl_vd_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        pop,
  output logic        head_valid,
  output logic [12:0] head_tag,
  output logic        head_permit,
  output logic [7:0]  head_action,
  output logic        discarded,
  output logic        empty
);

  logic        accepted;
  logic        port_valid;
  logic [21:0] port_data;
  logic [21:0] main_data;
  logic [21:0] skid_data;
  logic        main_valid;
  logic        skid_valid;
  logic        main_free;
  logic        main_valid_next;
  logic        skid_valid_next;
  logic [1:0]  held_next;

  assign accepted = acl_vd_valid && acl_vd_ready;
  assign discarded = accepted && discard_all;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accepted && !discard_all;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= acl_vd_data[21:0];
  end

  // queue
  assign main_free = !main_valid || pop;
  assign main_valid_next = main_free ? (skid_valid || port_valid) : 1'b1;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || port_valid);
  assign held_next = 2'(main_valid_next) + 2'(skid_valid_next);

  // A word accepted now lands in the queue one cycle later, so ready stays high only while
  // the queue, that word and one more fit in two entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      acl_vd_ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      acl_vd_ready <= discard_all || (open && (held_next + 2'(accepted)) < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= skid_valid ? skid_data : port_data;
    end
    if (!main_free && port_valid) begin
      skid_data <= port_data;
    end
  end

  assign head_valid = main_valid;
  assign head_tag = main_data[12:0];
  assign head_permit = main_data[13];
  assign head_action = main_data[21:14];
  assign empty = !main_valid && !skid_valid && !port_valid;

endmodule
