// Reset synchronizer, assertion and release both taken on clk
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The stages have no reset pin, so the output moves on a clock edge in both directions
  // and the clock must run during reset. In test mode the port bypasses the first two
  // stages only, so that the reset tree always starts at a flop.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= test_mode ? rst_n_in : stage2;
  end

  assign rst_n_out = stage3;

endmodule
