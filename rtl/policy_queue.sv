// Policy request buffer of DEPTH entries: the port register and DEPTH-1 entries behind it.
// Each entry is loaded once per request through its own clock gate. A first fragment takes a
// credit at its grant, and write-back returns it when no request was sent. Counts and pointers
// are built for both values of acl_req_ready, which then only selects.
module policy_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         take,
  output logic         ok,
  input  logic         w_first,
  input  logic         push,
  input  logic [355:0] push_data,
  output logic         acl_req_valid,
  input  logic         acl_req_ready,
  output logic [383:0] acl_req_data,
  output logic         sent,
  output logic         empty
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT = $clog2(DEPTH + 1);

  logic [355:0]               out_data;
  logic                       out_clk;
  logic                       out_load;
  logic [ENTRIES-1:0][355:0]  entry;
  logic [ENTRIES-1:0]         entry_clk;
  logic [ENTRIES-1:0]         entry_load;
  logic [POINTER-1:0]         read_pointer;
  logic [POINTER-1:0]         write_pointer;
  logic [COUNT-1:0]           used;
  logic [1:0][COUNT-1:0]      used_next;
  logic [COUNT-1:0]           credits;
  logic [1:0][COUNT-1:0]      credits_next;
  logic                       buffered;
  logic [1:0]                 load_if;
  logic [1:0]                 push_to_entry_if;
  logic                       push_to_entry;

  assign sent = acl_req_valid && acl_req_ready;
  assign buffered = (used != '0);

  // Port register loads when it is empty or sent, from the oldest entry or straight from a push
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      load_if[r] = (!acl_req_valid || (r == 1)) && (buffered || push);
      push_to_entry_if[r] = push && !(load_if[r] && !buffered);
      used_next[r] = used + COUNT'(push_to_entry_if[r]) - COUNT'(load_if[r] && buffered);
      credits_next[r] = credits + COUNT'((r == 1) && acl_req_valid) + COUNT'(w_first && !push) - COUNT'(take);
    end
  end

  assign out_load = load_if[acl_req_ready];
  assign push_to_entry = push_to_entry_if[acl_req_ready];

  // Port register
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= buffered ? entry[read_pointer] : push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acl_req_valid <= 1'b0;
    end else if (out_load) begin
      acl_req_valid <= 1'b1;
    end else if (sent) begin
      acl_req_valid <= 1'b0;
    end
  end

  assign acl_req_data = {28'd0, out_data};

  // Entries behind the port register
  // A push that goes straight to the port register finds every entry free, so every push may
  // write the entry at the write pointer. That keeps the late acl_req_ready out of the clock
  // gates' enables.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_load[i] = push && (write_pointer == POINTER'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [355:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      used <= '0;
    end else begin
      if (push_to_entry) begin
        write_pointer <= (write_pointer == POINTER'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (out_load && buffered) begin
        read_pointer <= (read_pointer == POINTER'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      used <= used_next[acl_req_ready];
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= COUNT'(DEPTH);
    end else begin
      credits <= credits_next[acl_req_ready];
    end
  end

  assign ok = (credits != '0);
  assign empty = !acl_req_valid && !buffered;

endmodule
