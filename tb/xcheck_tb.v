// Four-state check that no control output of vru is unknown once its reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 0.833;
  localparam real TCK_PERIOD = 20.0;
  localparam integer RESET_CYCLES = 16;
  localparam integer IDLE_CYCLES = 600;
  localparam integer TIMEOUT_CYCLES = 4000;

  // ports
  reg          core_clk = 1'b0;
  reg          ctrl_clk = 1'b0;
  reg          tck = 1'b0;
  reg          core_rst_n = 1'bx;
  reg          ctrl_rst_n = 1'bx;
  reg          trst_n = 1'bx;
  reg          frag_valid = 1'b0;
  wire         frag_ready;
  reg  [383:0] frag_data = {384{1'bx}};
  wire         acl_req_valid;
  reg          acl_req_ready = 1'b1;
  wire [383:0] acl_req_data;
  reg          acl_vd_valid = 1'b0;
  wire         acl_vd_ready;
  reg  [31:0]  acl_vd_data = {32{1'bx}};
  wire         egr_valid;
  reg          egr_ready = 1'b1;
  wire [127:0] egr_data;
  wire         free_valid;
  reg          free_ready = 1'b1;
  wire [31:0]  free_handle;
  reg          axi_awvalid = 1'b0;
  wire         axi_awready;
  reg  [11:0]  axi_awaddr = {12{1'bx}};
  reg  [2:0]   axi_awprot = 3'bxxx;
  reg          axi_wvalid = 1'b0;
  wire         axi_wready;
  reg  [31:0]  axi_wdata = {32{1'bx}};
  reg  [3:0]   axi_wstrb = 4'bxxxx;
  wire         axi_bvalid;
  reg          axi_bready = 1'b1;
  wire [1:0]   axi_bresp;
  reg          axi_arvalid = 1'b0;
  wire         axi_arready;
  reg  [11:0]  axi_araddr = {12{1'bx}};
  reg  [2:0]   axi_arprot = 3'bxxx;
  wire         axi_rvalid;
  reg          axi_rready = 1'b1;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  reg          tms = 1'bx;
  reg          tdi = 1'bx;
  wire         tdo;
  reg  [15:0]  scan_in = {16{1'bx}};
  wire [15:0]  scan_out;

  vru dut (
    .core_clk      (core_clk),
    .ctrl_clk      (ctrl_clk),
    .core_rst_n    (core_rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .acl_req_valid (acl_req_valid),
    .acl_req_ready (acl_req_ready),
    .acl_req_data  (acl_req_data),
    .acl_vd_valid  (acl_vd_valid),
    .acl_vd_ready  (acl_vd_ready),
    .acl_vd_data   (acl_vd_data),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .free_valid    (free_valid),
    .free_ready    (free_ready),
    .free_handle   (free_handle),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Macro contents start random, as an SRAM's do at power-up. With X contents the generations
  // would stay unknown for good, because the reset sweep advances them rather than clearing them.
  integer    word;
  reg [31:0] seed;

  initial begin
    seed = 32'd1;
    for (word = 0; word < 256; word = word + 1) begin
`ifdef GATE_NETLIST
      dut.\u_key_hi_0.u_macro .mem[word] = {8{$random(seed)}};
      dut.\u_key_hi_1.u_macro .mem[word] = {8{$random(seed)}};
      dut.\u_key_lo_0.u_macro .mem[word] = {2{$random(seed)}};
      dut.\u_key_lo_1.u_macro .mem[word] = {2{$random(seed)}};
      dut.\u_state_0.u_macro .mem[word] = {2{$random(seed)}};
      dut.\u_state_1.u_macro .mem[word] = {2{$random(seed)}};
      dut.\u_bitmap_0.u_macro .mem[word] = {4{$random(seed)}};
      dut.\u_bitmap_1.u_macro .mem[word] = {4{$random(seed)}};
      dut.\u_hold_0.u_macro .mem[word] = {2{$random(seed)}};
      dut.\u_hold_1.u_macro .mem[word] = {2{$random(seed)}};
`else
      dut.u_key_hi_0.u_macro.mem[word] = {8{$random(seed)}};
      dut.u_key_hi_1.u_macro.mem[word] = {8{$random(seed)}};
      dut.u_key_lo_0.u_macro.mem[word] = {2{$random(seed)}};
      dut.u_key_lo_1.u_macro.mem[word] = {2{$random(seed)}};
      dut.u_state_0.u_macro.mem[word] = {2{$random(seed)}};
      dut.u_state_1.u_macro.mem[word] = {2{$random(seed)}};
      dut.u_bitmap_0.u_macro.mem[word] = {4{$random(seed)}};
      dut.u_bitmap_1.u_macro.mem[word] = {4{$random(seed)}};
      dut.u_hold_0.u_macro.mem[word] = {2{$random(seed)}};
      dut.u_hold_1.u_macro.mem[word] = {2{$random(seed)}};
`endif
    end
  end

  // clocks, ctrl_clk rising with every second core_clk rise
  integer core_cycle = 0;

  always begin
    #(CORE_PERIOD / 2);
    core_clk = 1'b1;
    if (core_cycle % 2 == 0)
      ctrl_clk = 1'b1;
    else
      ctrl_clk = 1'b0;
    core_cycle = core_cycle + 1;
    #(CORE_PERIOD / 2);
    core_clk = 1'b0;
  end

  initial begin
    #3.3;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
      #(TCK_PERIOD / 2);
    end
  end

  // Checks start once each reset has reached the output registers, four edges of its clock
  // after the port falls (three synchronizer stages, then the register itself).
  reg     check_core = 1'b0;
  reg     check_ctrl = 1'b0;
  reg     check_tap = 1'b0;
  integer checks = 0;
  integer errors = 0;

  task expect_known(input value, input [8*24-1:0] name);
    begin
      checks = checks + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("xcheck: %0s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // data is checked only while its valid is high
  task expect_data(input valid, input [383:0] data, input [8*24-1:0] name);
    begin
      if (valid === 1'b1) begin
        checks = checks + 1;
        if (^data === 1'bx) begin
          errors = errors + 1;
          if (errors <= 20)
            $display("xcheck: %0s is %h under its valid at %0.3f ns", name, data, $realtime);
        end
      end
    end
  endtask

  always @(negedge core_clk)
    if (check_core) begin
      expect_known(frag_ready, "frag_ready");
      expect_known(acl_req_valid, "acl_req_valid");
      expect_known(acl_vd_ready, "acl_vd_ready");
      expect_known(egr_valid, "egr_valid");
      expect_known(free_valid, "free_valid");
      expect_data(acl_req_valid, acl_req_data, "acl_req_data");
      expect_data(egr_valid, {256'd0, egr_data}, "egr_data");
      expect_data(free_valid, {352'd0, free_handle}, "free_handle");
    end

  always @(negedge ctrl_clk)
    if (check_ctrl) begin
      expect_known(axi_awready, "axi_awready");
      expect_known(axi_wready, "axi_wready");
      expect_known(axi_bvalid, "axi_bvalid");
      expect_known(axi_arready, "axi_arready");
      expect_known(axi_rvalid, "axi_rvalid");
      expect_data(axi_bvalid, {382'd0, axi_bresp}, "axi_bresp");
      expect_data(axi_rvalid, {350'd0, axi_rresp, axi_rdata}, "axi_rdata, axi_rresp");
    end

  always @(posedge tck)
    if (check_tap)
      expect_known(tdo, "tdo");

  // transfers seen at the outputs, requests by the low bits of the source address
  integer requests = 0;
  integer egress = 0;
  integer freed = 0;
  reg [12:0] request_tag [0:3];
  reg [31:0] egress_handle [0:7];
  reg [31:0] freed_handle [0:7];

  always @(posedge core_clk) begin
    if (acl_req_valid === 1'b1 && acl_req_ready) begin
      request_tag[acl_req_data[129:128]] = acl_req_data[309:297];
      requests = requests + 1;
    end
    if (egr_valid === 1'b1 && egr_ready) begin
      egress_handle[egress % 8] = egr_data[31:0];
      egress = egress + 1;
    end
    if (free_valid === 1'b1 && free_ready) begin
      freed_handle[freed % 8] = free_handle;
      freed = freed + 1;
    end
  end

  // parser and ACL engine side
  task send_fragment(input [7:0] source, input [12:0] offset, input more, input [13:0] length,
                     input [31:0] handle);
    begin
      @(negedge core_clk);
      frag_valid = 1'b1;
      frag_data = 384'd0;
      frag_data[135:128] = source;
      frag_data[7:0] = 8'h0A;
      frag_data[271:256] = 16'h4D2;
      frag_data[295:288] = 8'd17;
      frag_data[309:297] = offset;
      frag_data[310] = more;
      frag_data[324:311] = length;
      frag_data[356:325] = handle;
      @(posedge core_clk);
      while (frag_ready !== 1'b1)
        @(posedge core_clk);
      @(negedge core_clk);
      frag_valid = 1'b0;
      frag_data = {384{1'bx}};
    end
  endtask

  task send_verdict(input [12:0] tag, input permit, input [7:0] action);
    begin
      @(negedge core_clk);
      acl_vd_valid = 1'b1;
      acl_vd_data = {10'd0, action, permit, tag};
      @(posedge core_clk);
      while (acl_vd_ready !== 1'b1)
        @(posedge core_clk);
      @(negedge core_clk);
      acl_vd_valid = 1'b0;
      acl_vd_data = {32{1'bx}};
    end
  endtask

  // AXI4-Lite side
  reg [31:0] read_data;

  task axi_read(input [11:0] address);
    begin
      @(negedge ctrl_clk);
      axi_arvalid = 1'b1;
      axi_araddr = address;
      axi_arprot = 3'd0;
      @(posedge ctrl_clk);
      while (axi_arready !== 1'b1)
        @(posedge ctrl_clk);
      @(negedge ctrl_clk);
      axi_arvalid = 1'b0;
      axi_araddr = {12{1'bx}};
      axi_arprot = 3'bxxx;
      while (axi_rvalid !== 1'b1)
        @(negedge ctrl_clk);
      read_data = axi_rdata;
      @(negedge ctrl_clk);
    end
  endtask

  task axi_write(input [11:0] address, input [31:0] data);
    begin
      @(negedge ctrl_clk);
      axi_awvalid = 1'b1;
      axi_awaddr = address;
      axi_awprot = 3'd0;
      axi_wvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      while (axi_awvalid || axi_wvalid) begin
        @(posedge ctrl_clk);
        if (axi_awready === 1'b1) begin
          axi_awvalid <= 1'b0;
          axi_awaddr <= {12{1'bx}};
          axi_awprot <= 3'bxxx;
        end
        if (axi_wready === 1'b1) begin
          axi_wvalid <= 1'b0;
          axi_wdata <= {32{1'bx}};
          axi_wstrb <= 4'bxxxx;
        end
        @(negedge ctrl_clk);
      end
      while (axi_bvalid !== 1'b1)
        @(negedge ctrl_clk);
      @(negedge ctrl_clk);
    end
  endtask

  // TAP side, tdo read at the rising edge before each shift
  reg [31:0] idcode;
  integer    bit_index;

  task tap_step(input tms_value, input tdi_value);
    begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
    end
  endtask

  task tap_read_idcode;
    begin
      tap_step(1'b0, 1'bx);
      tap_step(1'b1, 1'bx);
      tap_step(1'b0, 1'bx);
      tap_step(1'b0, 1'bx);
      for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
        @(negedge tck);
        tms = bit_index == 31;
        tdi = 1'b0;
        @(posedge tck);
        idcode[bit_index] = tdo;
      end
      tap_step(1'b1, 1'bx);
      tap_step(1'b0, 1'bx);
    end
  endtask

  // sequence
  integer traffic_errors = 0;
  reg [1:0] ready_seen;

  task traffic_error(input [8*64-1:0] text);
    begin
      traffic_errors = traffic_errors + 1;
      $display("xcheck: traffic: %0s", text);
    end
  endtask

  // Every reset falls from X just after time 0, so that the TAP's asynchronous reset sees an edge.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    fork
      begin
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        check_core = 1'b1;
      end
      begin
        repeat (4) @(posedge ctrl_clk);
        @(negedge ctrl_clk);
        check_ctrl = 1'b1;
      end
      begin
        @(posedge tck);
        check_tap = 1'b1;
      end
    join

    // all three resets together from the all-X start, the TAP for two tck cycles
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;

    // idle through the context sweep
    repeat (IDLE_CYCLES) @(negedge core_clk);
    ready_seen = 2'b00;
    repeat (4) begin
      @(negedge core_clk);
      ready_seen = ready_seen | {frag_ready === 1'b1, acl_vd_ready === 1'b1};
    end
    if (ready_seen != 2'b11)
      traffic_error("frag_ready or acl_vd_ready stays low after the sweep");

    // a little traffic on every port: AXI, TAP, two datagrams
    fork
      begin
        axi_read(12'h000);
        if (read_data !== 32'h5652_0100)
          traffic_error("ID register reads wrong");
        axi_write(12'h00C, 32'h0000_0040);
        axi_read(12'h00C);
        if (read_data !== 32'h0000_0040)
          traffic_error("HOLD_RESERVE reads back wrong");
      end
      begin
        tap_read_idcode;
        if (idcode !== 32'h1565_2001)
          traffic_error("IDCODE reads wrong");
      end
      begin
        send_fragment(8'd1, 13'd0, 1'b1, 14'd64, 32'hA0);
        send_fragment(8'd2, 13'd0, 1'b1, 14'd64, 32'hB0);
        while (requests < 2)
          @(negedge core_clk);
        send_verdict(request_tag[1], 1'b1, 8'd5);
        send_verdict(request_tag[2], 1'b0, 8'd0);
        send_fragment(8'd1, 13'd8, 1'b0, 14'd40, 32'hA1);
        while (egress < 2 || freed < 1)
          @(negedge core_clk);
        if (!(egress_handle[0] === 32'hA0 && egress_handle[1] === 32'hA1) &&
            !(egress_handle[0] === 32'hA1 && egress_handle[1] === 32'hA0) || freed_handle[0] !== 32'hB0) begin
          $display("xcheck: egress %h %h, freed %h", egress_handle[0], egress_handle[1], freed_handle[0]);
          traffic_error("handles left on the wrong ports");
        end
      end
    join

    repeat (100) @(negedge core_clk);
    if (requests != 2 || egress != 2 || freed != 1)
      traffic_error("more transfers than the traffic asked for");
    finish;
  end

  task finish;
    begin
      if (errors == 0 && traffic_errors == 0)
        $display("XCHECK PASS: %0d control output samples known, from the fourth edge of each reset, over %0d core cycles",
                 checks, core_cycle);
      else
        $display("XCHECK FAIL: %0d unknown of %0d samples, %0d traffic errors, over %0d core cycles",
                 errors, checks, traffic_errors, core_cycle);
      $finish;
    end
  endtask

  initial begin
    #(TIMEOUT_CYCLES * CORE_PERIOD);
    $display("xcheck: traffic did not finish, %0d requests, %0d egress, %0d freed", requests, egress, freed);
    traffic_errors = traffic_errors + 1;
    finish;
  end

endmodule
