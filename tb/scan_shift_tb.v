// Scan shift through all 16 chains of a vru gate netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer MAX_CYCLES = 4096;
  localparam real PERIOD = 10.0;

  // expected lengths and path parity, from scripts/scan_trace.py
  integer length [0:CHAINS-1];
  integer parity [0:CHAINS-1];
  integer longest;
  integer cycles;

  // ports
  reg          core_clk = 1'b0;
  reg          ctrl_clk = 1'b0;
  reg          tck = 1'b0;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;
  wire         frag_ready;
  wire         acl_req_valid;
  wire [383:0] acl_req_data;
  wire         acl_vd_ready;
  wire         egr_valid;
  wire [127:0] egr_data;
  wire         free_valid;
  wire [31:0]  free_handle;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire         tdo;

  vru dut (
    .core_clk      (core_clk),
    .ctrl_clk      (ctrl_clk),
    .core_rst_n    (1'b1),
    .ctrl_rst_n    (1'b1),
    .frag_valid    (1'b0),
    .frag_ready    (frag_ready),
    .frag_data     (384'd0),
    .acl_req_valid (acl_req_valid),
    .acl_req_ready (1'b1),
    .acl_req_data  (acl_req_data),
    .acl_vd_valid  (1'b0),
    .acl_vd_ready  (acl_vd_ready),
    .acl_vd_data   (32'd0),
    .egr_valid     (egr_valid),
    .egr_ready     (1'b1),
    .egr_data      (egr_data),
    .free_valid    (free_valid),
    .free_ready    (1'b1),
    .free_handle   (free_handle),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (12'd0),
    .axi_awprot    (3'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (12'd0),
    .axi_arprot    (3'd0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  integer skew_ps;

  // stream of each chain
  reg [15:0] sent [0:MAX_CYCLES-1];
  reg [15:0] seen [0:MAX_CYCLES-1];
  reg [31:0] lfsr [0:CHAINS-1];

  function [31:0] lfsr_next(input [31:0] value);
    lfsr_next = {value[30:0], 1'b0} ^ (value[31] ? 32'h04C11DB7 : 32'd0);
  endfunction

  // expectation file
  integer file;
  integer index;
  integer chain;
  integer count;
  reg [8*512-1:0] path;

  initial begin
    file = 0;
    if ($value$plusargs("expect=%s", path))
      file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: no chain expectation file (+expect=)");
      $finish;
    end
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      count = $fscanf(file, "%d %d %d\n", index, length[chain], parity[chain]);
      if (count != 3 || index != chain || length[chain] < 1) begin
        $display("SCAN FAIL: bad line %0d in %0s", chain + 1, path);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    $fclose(file);
    cycles = longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops are beyond the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
  end

  // Both clock ports get the scan clock. ctrl_clk is late by +ctrl_skew_ps on even edges and
  // early by as much on odd edges, so a chain that passes between the clocks in either
  // direction without a working lockup latch skips a flop on half of the edges.
  reg  scan_clock = 1'b0;
  real core_delay;
  real ctrl_delay;

  always @(scan_clock) begin
    core_clk <= #(core_delay) scan_clock;
    ctrl_clk <= #(ctrl_delay) scan_clock;
  end

  // shift
  integer cycle;

  initial begin
    if (!$value$plusargs("ctrl_skew_ps=%d", skew_ps))
      skew_ps = 1000;
    if (skew_ps < 0 || skew_ps > 150 * PERIOD) begin
      $display("SCAN FAIL: ctrl_clk skew %0d ps is beyond the bench's drive and sample times", skew_ps);
      $finish;
    end
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lfsr[chain] = 32'h1234_5678 + 32'h9E37_79B9 * chain;

    // Test mode and scan enable settle a full scan period before the first edge.
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(PERIOD);

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      core_delay = cycle % 2 ? skew_ps / 1000.0 : 0.0;
      ctrl_delay = cycle % 2 ? 0.0 : skew_ps / 1000.0;
      scan_clock = 1'b1;
      #(0.2 * PERIOD);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = lfsr[chain][31];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      sent[cycle] = scan_in;
      #(0.3 * PERIOD);
      scan_clock = 1'b0;
      #(0.4 * PERIOD);
      seen[cycle] = scan_out;
      #(0.1 * PERIOD);
    end
    check;
    $finish;
  end

  // The bit sent after edge k must be seen after edge k + length, inverted by the path parity.
  integer errors;
  integer first_error;
  integer position;
  integer lag;
  integer found;
  integer flip;
  reg     good;
  reg [8*1024-1:0] lengths_text;

  task check;
    begin
      errors = 0;
      lengths_text = "";
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        first_error = -1;
        for (position = length[chain]; position < cycles; position = position + 1)
          if (seen[position][chain] !== (sent[position - length[chain]][chain] ^ parity[chain][0]))
            if (first_error < 0)
              first_error = position;
        if (first_error >= 0) begin
          errors = errors + 1;
          found = 0;
          for (lag = 1; lag < cycles - 32 && found == 0; lag = lag + 1)
            for (flip = 0; flip < 2; flip = flip + 1) begin
              good = 1'b1;
              for (position = lag; position < cycles; position = position + 1)
                if (seen[position][chain] !== (sent[position - lag][chain] ^ flip[0]))
                  good = 1'b0;
              if (good && found == 0)
                found = flip == parity[chain] ? lag : -lag;
            end
          if (found > 0)
            $display("scan_shift: chain %0d shifts through %0d flops, expected %0d", chain, found, length[chain]);
          else if (found < 0)
            $display("scan_shift: chain %0d shifts through %0d flops with the wrong inversion, expected %0d",
                     chain, -found, length[chain]);
          else
            $display("scan_shift: chain %0d, first wrong bit at cycle %0d (value %b), and no length fits",
                     chain, first_error, seen[first_error][chain]);
        end
        $sformat(lengths_text, "%0s%0s%0d", lengths_text, chain ? " " : "", length[chain]);
      end
      if (errors)
        $display("SCAN FAIL: %0d of %0d chains wrong, %0d shift cycles, ctrl_clk skew +-%0d ps",
                 errors, CHAINS, cycles, skew_ps);
      else
        $display("SCAN PASS: %0d chains of %0s flops, %0d shift cycles, ctrl_clk skew +-%0d ps",
                 CHAINS, lengths_text, cycles, skew_ps);
    end
  endtask

endmodule
