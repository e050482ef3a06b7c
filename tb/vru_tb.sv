// Self-checking top-level testbench of vru, driven by the step files in tests/cases
`timescale 1ns/1ps

module vru_tb;

  // step opcodes, as written by model/cases.py
  localparam logic [7:0] OP_NOP = 8'h00;
  localparam logic [7:0] OP_FRAG = 8'h01;
  localparam logic [7:0] OP_VERDICT = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_SYNC = 8'h04;
  localparam logic [7:0] OP_CORE_RESET = 8'h05;
  localparam logic [7:0] OP_CTRL_RESET = 8'h06;
  localparam logic [7:0] OP_TAP_RESET = 8'h07;
  localparam logic [7:0] OP_AXI_WRITE = 8'h08;
  localparam logic [7:0] OP_AXI_READ = 8'h09;
  localparam logic [7:0] OP_CTRL_WAIT = 8'h0A;
  localparam logic [7:0] OP_BACKPRESSURE = 8'h0B;
  localparam logic [7:0] OP_TAP_BIST = 8'h0C;
  localparam logic [7:0] OP_TAP_WAIT = 8'h0D;
  localparam logic [7:0] OP_FORGET = 8'h0E;
  localparam logic [7:0] OP_CLOSED = 8'h0F;
  localparam logic [7:0] OP_BIST_STARTED = 8'h10;
  localparam logic [7:0] OP_TAP_MISC = 8'h11;
  localparam logic [7:0] OP_IGNORE_OUTPUTS = 8'h12;
  localparam logic [7:0] OP_AUTO_VERDICT = 8'h13;
  localparam logic [7:0] OP_TAP_READ = 8'h14;
  localparam logic [7:0] OP_WAIT_UNTIL = 8'h15;
  localparam logic [7:0] OP_END = 8'hFF;
  localparam logic [7:0] OP_UNREAD = 8'hEE;

  localparam int TAG_REQUEST = 0;
  localparam int TAG_LITERAL = 1;
  localparam int TAG_RELATIVE = 2;

  localparam int KIND_UNUSED = 0;
  localparam int KIND_EGRESS = 1;
  localparam int KIND_FREE = 2;
  localparam int KIND_EITHER = 3;
  localparam int KIND_LOST = 4;

  localparam int ORDER_EGRESS = 1;
  localparam int ORDER_FREE = 2;

  localparam int STATE_IDLE = 0;
  localparam int STATE_OUT = 1;
  localparam int STATE_DONE = 2;
  localparam int STATE_LOST = 3;

  localparam int STEP_LIMIT = 8192;
  localparam int HANDLE_LIMIT = 8192;
  localparam longint CYCLE_LIMIT = 400000;
  localparam int WAIT_LIMIT = 60000;

  localparam logic [31:0] ID_VALUE = 32'h5652_0100;
  localparam logic [31:0] IDCODE = 32'h1565_2001;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_HOLD_RESERVE = 12'h00C;
  localparam logic [11:0] ADDR_EVICTIONS = 12'h054;
  localparam logic [31:0] PROBE_HOLD_RESERVE = 32'h55;

  // ports
  logic         core_clk = 1'b0;
  logic         ctrl_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         frag_valid = 1'b0;
  logic         frag_ready;
  logic [383:0] frag_data = '0;
  logic         acl_req_valid;
  logic         acl_req_ready = 1'b1;
  logic [383:0] acl_req_data;
  logic         acl_vd_valid = 1'b0;
  logic         acl_vd_ready;
  logic [31:0]  acl_vd_data = '0;
  logic         egr_valid;
  logic         egr_ready = 1'b1;
  logic [127:0] egr_data;
  logic         free_valid;
  logic         free_ready = 1'b1;
  logic [31:0]  free_handle;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic [2:0]   axi_awprot = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic [2:0]   axi_arprot = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         dut_frag_ready;
  logic         dut_acl_req_valid;
  logic [383:0] dut_acl_req_data;
  logic         dut_acl_vd_ready;
  logic         dut_egr_valid;
  logic [127:0] dut_egr_data;
  logic         dut_free_valid;
  logic [31:0]  dut_free_handle;
  logic [31:0]  dut_axi_rdata;
  logic         dut_tdo;
  logic         dut_axi_arready;

  vru dut (
    .core_clk      (core_clk),
    .ctrl_clk      (ctrl_clk),
    .core_rst_n    (core_rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .frag_valid    (frag_valid),
    .frag_ready    (dut_frag_ready),
    .frag_data     (frag_data),
    .acl_req_valid (dut_acl_req_valid),
    .acl_req_ready (acl_req_ready),
    .acl_req_data  (dut_acl_req_data),
    .acl_vd_valid  (acl_vd_valid),
    .acl_vd_ready  (dut_acl_vd_ready),
    .acl_vd_data   (acl_vd_data),
    .egr_valid     (dut_egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (dut_egr_data),
    .free_valid    (dut_free_valid),
    .free_ready    (free_ready),
    .free_handle   (dut_free_handle),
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
    .axi_arready   (dut_axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (dut_axi_rdata),
    .axi_rresp     (axi_rresp),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (dut_tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // DUT outputs as the bench sees them; only a +define+BENCH_FAULT build alters them (tb/README.rst)
  logic         fault_frag_ready = 1'b0;
  logic         fault_req_valid = 1'b0;
  logic [383:0] fault_req_data = '0;
  logic         fault_egr_valid = 1'b0;
  logic [127:0] fault_egr_data = '0;
  logic         fault_free_valid = 1'b0;
  logic [31:0]  fault_free_handle = '0;
  logic [31:0]  fault_axi_rdata = '0;
  logic         fault_tdo = 1'b0;
  logic         fault_axi_arready = 1'b0;

  assign frag_ready = dut_frag_ready ^ fault_frag_ready;
  assign acl_req_valid = dut_acl_req_valid ^ fault_req_valid;
  assign acl_req_data = dut_acl_req_data ^ fault_req_data;
  assign acl_vd_ready = dut_acl_vd_ready;
  assign egr_valid = dut_egr_valid ^ fault_egr_valid;
  assign egr_data = dut_egr_data ^ fault_egr_data;
  assign free_valid = dut_free_valid ^ fault_free_valid;
  assign free_handle = dut_free_handle ^ fault_free_handle;
  assign axi_rdata = dut_axi_rdata ^ fault_axi_rdata;
  assign tdo = dut_tdo ^ fault_tdo;
  assign axi_arready = dut_axi_arready ^ fault_axi_arready;



  // run state
  string        test_name;
  logic [511:0] steps [STEP_LIMIT];
  logic [255:0] expected [HANDLE_LIMIT];
  logic [383:0] fragment_sent [HANDLE_LIMIT];
  int           handle_state [HANDLE_LIMIT];
  longint       accept_cycle [HANDLE_LIMIT];
  bit           request_seen [HANDLE_LIMIT];
  bit           request_lost [HANDLE_LIMIT];
  bit           auto_answered [HANDLE_LIMIT];
  logic [12:0]  request_tag [HANDLE_LIMIT];
  bit           pushed [HANDLE_LIMIT];
  bit           generation_known [512];
  logic [3:0]   generation_base [512];
  int           either_choice [int];
  longint       order_last [longint];
  int           auto_list [$];

  int           errors = 0;
  longint       cycle = 0;
  longint       ctrl_cycle = 0;
  bit           ignore_outputs = 1'b0;
  bit           debug = 1'b0;
  bit           finished = 1'b0;

  // figures
  longint       first_accept = -1;
  longint       last_accept = -1;
  int           fragments_accepted = 0;
  longint       verdict_accepts [$];
  int           latency_max = -1;
  int           latency_limit = 8;
  int           latency_samples = 0;
  logic [31:0]  evictions_read = '0;

  // Attack figures
  // A fragment counts towards the rate when it was offered in every cycle since the previous
  // acceptance, so idle gaps and barriers stay out of the loaded window.
  int           sent_step [HANDLE_LIMIT];
  bit           offer_unbroken = 1'b0;
  longint       loaded_cycles = 0;
  int           loaded_fragments = 0;
  int           known_egress = 0;
  int           known_free = 0;
  int           known_egress_max = -1;
  int           known_free_max = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR t=%0t cycle=%0d test=%s: %s", $time, cycle, test_name, message);
    if (errors == 100)
      abort("too many errors");
  endtask

  // $finish ends the run only at the end of the time step, so the caller is parked here
  bit aborted = 1'b0;

  task automatic abort(input string message);
    if (!aborted) begin
      aborted = 1'b1;
      $display("BENCH ERROR t=%0t cycle=%0d test=%s: %s", $time, cycle, test_name, message);
      $display("BENCH FAIL");
      $finish;
    end
    wait (1'b0);
  endtask

  // Clocks: ctrl_clk rises with every second core_clk rise, and tck is unrelated. The bench takes
  // every port value at a sample event 60 ps before a rising edge and drives 60 ps after it, so no
  // result depends on the order in which the simulator runs processes at the edge.
  localparam real SKEW = 0.060;
  localparam real DRIVE = 2 * SKEW;

  real  period_ns;
  int   period_ps;
  event core_sample;
  event ctrl_sample;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    #1.0;
    forever begin
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #((period_ps / 2) / 1000.0);
      core_clk = 1'b0;
      #((period_ps - period_ps / 2) / 1000.0 - SKEW);
      cycle++;
      if (!ctrl_clk)
        ctrl_cycle++;
      -> core_sample;
      if (!ctrl_clk)
        -> ctrl_sample;
      #(SKEW);
    end
  end

  initial begin
    #3.217;
    forever #10.0 tck = ~tck;
  end

  always @(core_sample)
    if (cycle > CYCLE_LIMIT)
      abort($sformatf("watchdog: %0d core cycles", CYCLE_LIMIT));

  // the per-cycle work of the core side, in a fixed order; the step sequencer runs after it
  event core_after;

  always @(core_sample) begin
    check_reset_window();
    monitor_ports();
`ifdef BENCH_WHITEBOX
    monitor_walker();
    monitor_slots();
`endif
`ifdef BENCH_FAULT
    fault_cycle();
`endif
    drive_readies();
    drive_fragments();
    drive_verdicts();
    -> core_after;
  end

  // expected-record fields
  function automatic logic [31:0] record_handle(input int index);
    return expected[index][31:0];
  endfunction

  function automatic int record_kind(input int index);
    return int'(expected[index][34:32]);
  endfunction

  function automatic int record_order(input int index);
    return int'(expected[index][42:40]);
  endfunction

  function automatic int record_group(input int index);
    return int'(expected[index][63:44]);
  endfunction

  function automatic logic [31:0] record_seq(input int index);
    return expected[index][95:64];
  endfunction

  function automatic logic [127:0] record_descriptor(input int index);
    return expected[index][223:96];
  endfunction

  function automatic bit record_request_certain(input int index);
    return expected[index][224];
  endfunction

  function automatic logic [12:0] record_request_tag(input int index);
    return expected[index][237:225];
  endfunction

  function automatic bit record_request_may(input int index);
    return expected[index][238];
  endfunction

  function automatic bit record_request_auto(input int index);
    return expected[index][239];
  endfunction

  function automatic int record_due(input int index);
    return int'(expected[index][255:240]);
  endfunction

  // A tag carries the generation relative to the first one seen on that context, because the
  // generations after power-up come from random memory contents.
  function automatic bit tag_matches(input logic [12:0] seen, input logic [12:0] relative);
    int context_index;
    if (seen[12:4] != relative[12:4])
      return 1'b0;
    context_index = int'(seen[12:4]);
    if (!generation_known[context_index]) begin
      generation_known[context_index] = 1'b1;
      generation_base[context_index] = seen[3:0] - relative[3:0];
      return 1'b1;
    end
    return seen[3:0] == 4'(generation_base[context_index] + relative[3:0]);
  endfunction

  function automatic string tag_text(input logic [12:0] tag);
    return $sformatf("way %0d set %0d gen %0d", tag[12], tag[11:4], tag[3:0]);
  endfunction

  // backpressure on the three output ports
  int          ready_egress = 256;
  int          ready_free = 256;
  int          ready_request = 256;
  longint      backpressure_until = 0;
  bit          force_ready = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic drive_readies();
    logic [31:0] draw;
    if (backpressure_until != 0 && cycle >= backpressure_until) begin
      ready_egress = 256;
      ready_free = 256;
      ready_request = 256;
      backpressure_until = 0;
    end
    draw = next_random();
    egr_ready <= #DRIVE force_ready || ready_egress >= 256 || int'(draw[7:0]) < ready_egress;
    free_ready <= #DRIVE force_ready || ready_free >= 256 || int'(draw[15:8]) < ready_free;
    acl_req_ready <= #DRIVE force_ready || ready_request >= 256 || int'(draw[23:16]) < ready_request;
  endtask

  // fragment driver
  typedef struct {
    logic [383:0] data;
    int           index;
    int           idle;
    longint       earliest;
    longint       withdraw;
  } fragment_item_t;

  fragment_item_t fragment_queue [$];
  bit             fragment_offering = 1'b0;
  bit             fragment_idle_loaded = 1'b0;
  int             fragment_idle_left = 0;
  longint         fragment_gate = 0;

  // An offer with a withdraw cycle is dropped after the sample of that cycle if it was not taken.
  task automatic drive_fragments();
    if (fragment_offering && frag_valid && frag_ready) begin
      void'(fragment_queue.pop_front());
      fragment_offering = 1'b0;
      fragment_idle_loaded = 1'b0;
    end else if (fragment_offering && fragment_queue[0].withdraw != 0 && cycle >= fragment_queue[0].withdraw) begin
      void'(fragment_queue.pop_front());
      fragment_offering = 1'b0;
      fragment_idle_loaded = 1'b0;
    end
    if (!fragment_offering && fragment_queue.size() > 0) begin
      if (!fragment_idle_loaded) begin
        fragment_idle_left = fragment_queue[0].idle;
        fragment_idle_loaded = 1'b1;
      end
      if (fragment_idle_left > 0)
        fragment_idle_left--;
      else if (cycle + 1 >= fragment_queue[0].earliest)
        fragment_offering = 1'b1;
    end
    frag_valid <= #DRIVE fragment_offering;
    if (fragment_offering)
      frag_data <= #DRIVE fragment_queue[0].data;
  endtask

  // verdict driver
  typedef struct {
    logic [31:0] word;
    int          mode;
    int          request;
    int          delay;
    int          deadline;
    int          step;
    longint      earliest;
    longint      withdraw;
  } verdict_item_t;

  verdict_item_t verdict_queue [$];
  bit            verdict_offering = 1'b0;
  bit            verdict_delay_loaded = 1'b0;
  int            verdict_delay_left = 0;
  longint        last_verdict_accept = -10;
  int            verdicts_pushed = 0;
  int            verdicts_accepted = 0;

  task automatic drive_verdicts();
    verdict_item_t item;
    logic [31:0]   word;
    int            context_index;
    if (verdict_offering && acl_vd_valid && acl_vd_ready) begin
      void'(verdict_queue.pop_front());
      verdict_offering = 1'b0;
      verdict_delay_loaded = 1'b0;
      verdicts_accepted++;
      last_verdict_accept = cycle;
      verdict_accepts.push_back(cycle);
    end else if (verdict_offering && verdict_queue[0].withdraw != 0 && cycle >= verdict_queue[0].withdraw) begin
      void'(verdict_queue.pop_front());
      verdict_offering = 1'b0;
      verdict_delay_loaded = 1'b0;
    end
    if (!verdict_offering && verdict_queue.size() > 0 && cycle + 1 >= verdict_queue[0].earliest) begin
      item = verdict_queue[0];
      if (item.mode != TAG_REQUEST || request_seen[item.request]) begin
        if (!verdict_delay_loaded) begin
          verdict_delay_left = item.delay;
          verdict_delay_loaded = 1'b1;
        end
        if (verdict_delay_left > 0)
          verdict_delay_left--;
        else begin
          word = item.word;
          if (item.mode == TAG_REQUEST)
            word[12:0] = request_tag[item.request];
          else if (item.mode == TAG_RELATIVE) begin
            context_index = int'(word[12:4]);
            if (!generation_known[context_index])
              fail($sformatf("step %0d: relative tag on a context whose generation was never seen", item.step));
            word[3:0] = word[3:0] + generation_base[context_index];
          end
`ifdef BENCH_FAULT
          if (fault_name == "verdict_action")
            word[14] = ~word[14];
`endif
          acl_vd_data <= #DRIVE word;
          verdict_offering = 1'b1;
        end
      end
    end
    acl_vd_valid <= #DRIVE verdict_offering;
  endtask

  // core reset window: nothing is accepted and nothing is valid from five cycles after the
  // port falls until frag_ready rises after the sweep. With test_mode high the port bypasses
  // the synchronizer, so the window opens two cycles sooner and frag_ready rises at least two
  // cycles sooner than after the last reset without it.
  bit     core_reset_active = 1'b1;
  bit     core_reset_released = 1'b0;
  bit     core_reset_acted = 1'b0;
  bit     core_reset_bypass = 1'b0;
  longint core_reset_fall = 0;
  longint core_reset_release = 0;
  longint sweep_cycles = -1;
  bit     fragments_closed = 1'b0;
  longint fragments_closed_from = 0;
  int     sweeps_done = 0;

  bit core_started = 1'b0;

  task automatic check_reset_window();
    if (core_reset_active && cycle >= core_reset_fall + (core_reset_bypass ? 3 : 5)) begin
      if (!core_reset_acted) begin
        core_reset_acted = 1'b1;
        core_started = 1'b1;
        for (int index = 0; index < HANDLE_LIMIT; index++) begin
          if (handle_state[index] == STATE_OUT)
            handle_state[index] = STATE_LOST;
          if (pushed[index] && !request_seen[index])
            request_lost[index] = 1'b1;
        end
      end
      if (core_reset_released && frag_ready) begin
        if (cycle < core_reset_release + 509)
          fail($sformatf("frag_ready rose %0d cycles after core reset release, before the 512-cycle sweep",
                         cycle - core_reset_release));
        if (debug)
          $display("frag_ready rises %0d cycles after core reset release", cycle - core_reset_release);
        if (!core_reset_bypass)
          sweep_cycles = cycle - core_reset_release;
        else if (sweep_cycles < 0)
          fail("core reset with test_mode high before any reset without it");
        else if (cycle - core_reset_release > sweep_cycles - 2)
          fail($sformatf("frag_ready rose %0d cycles after a core reset with test_mode high, %0d without it",
                         cycle - core_reset_release, sweep_cycles));
        core_reset_active = 1'b0;
        sweeps_done++;
      end else begin
        if (frag_ready)
          fail("frag_ready high during core reset");
        if (acl_vd_ready)
          fail("acl_vd_ready high during core reset or sweep");
        if (egr_valid || free_valid || acl_req_valid)
          fail($sformatf("output valid during core reset or sweep (egr %b free %b req %b)",
                         egr_valid, free_valid, acl_req_valid));
        if (core_reset_released && cycle > core_reset_release + 4000)
          abort("frag_ready did not rise within 4000 cycles of core reset release");
      end
    end
    if (fragments_closed && cycle >= fragments_closed_from && frag_ready)
      fail("frag_ready high after a BIST request, before a core reset");
  endtask

  // output monitors
  logic         previous_egr_valid = 1'b0;
  logic         previous_egr_ready = 1'b0;
  logic [127:0] previous_egr_data;
  logic         previous_free_valid = 1'b0;
  logic         previous_free_ready = 1'b0;
  logic [31:0]  previous_free_handle;
  logic         previous_req_valid = 1'b0;
  logic         previous_req_ready = 1'b0;
  logic [383:0] previous_req_data;
  logic         previous_vd_valid = 1'b0;
  logic         previous_vd_ready = 1'b0;

  task automatic check_order(input int index, input int port);
    longint key;
    logic [31:0] seq;
    key = (longint'(port) << 32) | longint'(record_group(index));
    seq = record_seq(index);
`ifdef BENCH_FAULT
    if (fault_name == "expected_order")
      seq = ~seq;
`endif
    if (order_last.exists(key) && seq <= order_last[key])
      fail($sformatf("handle %08h left out of order on %s (group %0d seq %0d after %0d)",
                     record_handle(index), port == ORDER_EGRESS ? "egr" : "free", record_group(index),
                     seq, order_last[key]));
    order_last[key] = longint'(seq);
    checked_order++;
  endtask

  task automatic check_either(input int index, input int choice);
    int group;
    group = record_group(index);
    if (either_choice.exists(group) && either_choice[group] != choice)
      fail($sformatf("datagram of handle %08h split between egress and free", record_handle(index)));
    either_choice[group] = choice;
  endtask

  task automatic leave(input logic [31:0] handle, input int port, input logic [127:0] descriptor);
    int index;
    int kind;
    logic [127:0] want;
    string where;
    where = port == ORDER_EGRESS ? "egr" : "free";
    index = int'(handle[15:0]);
    if (index >= HANDLE_LIMIT || !pushed[index] || record_handle(index) != handle) begin
      fail($sformatf("%s: unknown handle %08h", where, handle));
      return;
    end
    if (handle_state[index] == STATE_DONE) begin
      fail($sformatf("%s: handle %08h sent twice", where, handle));
      return;
    end
    if (handle_state[index] == STATE_LOST) begin
      fail($sformatf("%s: handle %08h appeared after a core reset took it", where, handle));
      return;
    end
    if (handle_state[index] != STATE_OUT) begin
      fail($sformatf("%s: handle %08h was never accepted", where, handle));
      return;
    end
    handle_state[index] = STATE_DONE;
    if (port == ORDER_EGRESS)
      checked_egress++;
    else
      checked_free++;
    kind = record_kind(index);
    if (kind == KIND_LOST) begin
      fail($sformatf("%s: handle %08h should have been held at a core reset", where, handle));
      return;
    end
    if (port == ORDER_EGRESS) begin
      if (kind == KIND_FREE) begin
        fail($sformatf("egr: handle %08h expected on free_*", handle));
        return;
      end
      want = record_descriptor(index);
      if (descriptor[67:0] != want[67:0] || descriptor[127:81] != want[127:81])
        fail($sformatf("egr: handle %08h descriptor %h, expected %h (offset %0d/%0d length %0d/%0d action %02h/%02h flags %b/%b)",
                       handle, descriptor, want, descriptor[45:32], want[45:32], descriptor[59:46], want[59:46],
                       descriptor[67:60], want[67:60], descriptor[83:81], want[83:81]));
      if (!tag_matches(descriptor[80:68], want[80:68]))
        fail($sformatf("egr: handle %08h tag %s, expected %s relative", handle, tag_text(descriptor[80:68]),
                       tag_text(want[80:68])));
    end else if (kind == KIND_EGRESS) begin
      fail($sformatf("free: handle %08h expected on egr_*", handle));
      return;
    end
    if (kind == KIND_EITHER)
      check_either(index, port);
    if (record_order(index) == port)
      check_order(index, port);
  endtask

  task automatic request_out(input logic [383:0] data);
    int index;
    logic [31:0] handle;
    logic [383:0] sent;
    handle = data[341:310];
    index = int'(handle[15:0]);
    if (index >= HANDLE_LIMIT || !pushed[index] || record_handle(index) != handle) begin
      fail($sformatf("acl_req: unknown handle %08h", handle));
      return;
    end
    if (!record_request_may(index)) begin
      fail($sformatf("acl_req: no request expected for handle %08h", handle));
      return;
    end
    if (request_seen[index]) begin
      fail($sformatf("acl_req: second request for handle %08h", handle));
      return;
    end
    if (request_lost[index]) begin
      fail($sformatf("acl_req: request for handle %08h after a core reset", handle));
      return;
    end
    if (handle_state[index] == STATE_IDLE) begin
      fail($sformatf("acl_req: request for handle %08h before its fragment was accepted", handle));
      return;
    end
    sent = fragment_sent[index];
    if (data[296:0] != sent[296:0])
      fail($sformatf("acl_req: handle %08h key or IPv6 flag differs from its fragment", handle));
    if (data[355:342] != sent[324:311])
      fail($sformatf("acl_req: handle %08h length %0d, fragment length %0d", handle, data[355:342], sent[324:311]));
    if (data[383:356] != '0)
      fail($sformatf("acl_req: handle %08h spare bits %h", handle, data[383:356]));
    if (!tag_matches(data[309:297], record_request_tag(index)))
      fail($sformatf("acl_req: handle %08h tag %s, expected %s relative", handle, tag_text(data[309:297]),
                     tag_text(record_request_tag(index))));
    request_seen[index] = 1'b1;
    request_tag[index] = data[309:297];
    checked_requests++;
    if (record_request_auto(index))
      auto_list.push_back(index);
  endtask

  int checked_egress = 0;
  int checked_free = 0;
  int checked_requests = 0;
  int checked_order = 0;
  int checked_reads = 0;
  int checked_tap = 0;
  int stall_ready = 0;
  int stall_offer = 0;
  int verdict_wait = 0;

  // A fragment whose verdict was known at its acceptance is one that the model lets out at the
  // step that sent it, in every verdict placement. Its wait runs to the first cycle of valid.
  task automatic known_wait(input int index, input logic [31:0] handle, input int kind);
    int wait_cycles;
    if (index >= HANDLE_LIMIT || !pushed[index] || record_handle(index) != handle
        || handle_state[index] != STATE_OUT || record_kind(index) != kind || record_due(index) != sent_step[index])
      return;
    wait_cycles = int'(cycle - accept_cycle[index]);
    if (kind == KIND_EGRESS) begin
      known_egress++;
      if (wait_cycles > known_egress_max)
        known_egress_max = wait_cycles;
    end else begin
      known_free++;
      if (wait_cycles > known_free_max)
        known_free_max = wait_cycles;
    end
  endtask

  task automatic monitor_ports();
    int index;
    if (debug)
      $display("trace %0d frag %b%b vd %b%b req %b%b egr %b%b free %b%b", cycle, frag_valid, frag_ready, acl_vd_valid,
               acl_vd_ready, acl_req_valid, acl_req_ready, egr_valid, egr_ready, free_valid, free_ready);
    if (first_accept >= 0 && !finished) begin
      if (frag_valid && !frag_ready)
        stall_ready++;
      if (!frag_valid && fragment_queue.size() > 0)
        stall_offer++;
      if (acl_vd_valid && !acl_vd_ready)
        verdict_wait++;
    end
    // fragment port
    if (frag_valid && frag_ready) begin
      index = int'(frag_data[340:325]);
      if (handle_state[index] != STATE_IDLE)
        fail($sformatf("fragment handle %08h accepted twice", frag_data[356:325]));
      handle_state[index] = STATE_OUT;
      accept_cycle[index] = cycle;
      if (offer_unbroken && last_accept >= 0) begin
        loaded_cycles += cycle - last_accept;
        loaded_fragments++;
      end
      offer_unbroken = 1'b1;
      if (first_accept < 0)
        first_accept = cycle;
      last_accept = cycle;
      fragments_accepted++;
    end else if (!frag_valid) begin
      offer_unbroken = 1'b0;
    end

    if (!ignore_outputs && core_started) begin
      // latency of a fragment forwarded at once
      if (egr_valid && !(previous_egr_valid && !previous_egr_ready)) begin
        index = int'(egr_data[15:0]);
        if (index < HANDLE_LIMIT && pushed[index] && record_kind(index) == KIND_EGRESS
            && record_order(index) == ORDER_EGRESS && record_group(index) == 0
            && handle_state[index] == STATE_OUT) begin
          latency_samples++;
          if (int'(cycle - accept_cycle[index]) > latency_max)
            latency_max = int'(cycle - accept_cycle[index]);
        end
      end
      if (egr_valid && !(previous_egr_valid && !previous_egr_ready))
        known_wait(int'(egr_data[15:0]), egr_data[31:0], KIND_EGRESS);
      if (free_valid && !(previous_free_valid && !previous_free_ready))
        known_wait(int'(free_handle[15:0]), free_handle, KIND_FREE);
      if (egr_valid && egr_ready)
        leave(egr_data[31:0], ORDER_EGRESS, egr_data);
      if (free_valid && free_ready)
        leave(free_handle, ORDER_FREE, '0);
      if (acl_req_valid && acl_req_ready)
        request_out(acl_req_data);
    end

    // valid and data hold until the transfer
    if (previous_egr_valid && !previous_egr_ready && !core_reset_active && core_started) begin
      if (!egr_valid)
        fail("egr_valid fell without a transfer");
      else if (egr_data != previous_egr_data)
        fail("egr_data changed under backpressure");
    end
    if (previous_free_valid && !previous_free_ready && !core_reset_active && core_started) begin
      if (!free_valid)
        fail("free_valid fell without a transfer");
      else if (free_handle != previous_free_handle)
        fail("free_handle changed under backpressure");
    end
    if (previous_req_valid && !previous_req_ready && !core_reset_active && core_started) begin
      if (!acl_req_valid)
        fail("acl_req_valid fell without a transfer");
      else if (acl_req_data != previous_req_data)
        fail("acl_req_data changed under backpressure");
    end
    if (core_started && !core_reset_active && egr_valid && egr_data[127:84] != '0)
      fail($sformatf("egr_data spare bits %h", egr_data[127:84]));
    previous_egr_valid = egr_valid;
    previous_egr_ready = egr_ready;
    previous_egr_data = egr_data;
    previous_free_valid = free_valid;
    previous_free_ready = free_ready;
    previous_free_handle = free_handle;
    previous_req_valid = acl_req_valid;
    previous_req_ready = acl_req_ready;
    previous_req_data = acl_req_data;
  endtask

  // Walker visit bound
  // The probe reads signals inside dut, so it is compiled only with +define+BENCH_WHITEBOX,
  // because sign-off runs this bench on the netlists too, where u_walker no longer exists.
`ifdef BENCH_WHITEBOX
  localparam int SETS = 256;

  int     visit_limit = 1024;
  bit     walk_watch = 1'b0;
  bit     walk_enabled = 1'b0;
  longint walk_from = 0;
  longint walk_enabled_cycles = 0;
  int     walk_stretches = 0;
  longint last_read [2][SETS];
  longint walk_reads [2] = '{0, 0};
  longint walk_passes [2] = '{0, 0};
  int     walk_bad_passes [2] = '{0, 0};
  longint walk_gap_max [2] = '{0, 0};
  int     walk_violations [2] = '{0, 0};

  // a gap ends at a read, at the fall of enable or at the end of the run
  task automatic walk_gap(input int way, input int set, input longint end_cycle, input string ending);
    longint gap;
    string  since;
    gap = end_cycle - last_read[way][set];
    if (gap > walk_gap_max[way])
      walk_gap_max[way] = gap;
    if (gap <= longint'(visit_limit))
      return;
    walk_violations[way]++;
    if (walk_violations[way] > 1)
      return;
    since = last_read[way][set] == walk_from ? "enable rose" : "its last read";
    fail($sformatf("walker: way %0d set %0d %s %0d cycles after %s (cycle %0d), limit %0d", way, set, ending, gap,
                   since, last_read[way][set], visit_limit));
  endtask

  // A reset or BIST request lowers enable, which closes every open gap. Each set then counts
  // again from the last cycle with enable low.
  task automatic monitor_walker();
    int set;
    logic [63:0] word;
    if (!(walk_watch && dut.u_walker.rst_n && dut.u_walker.enable)) begin
      if (walk_enabled)
        foreach (last_read[w, s])
          walk_gap(w, s, cycle, "unread when enable fell");
      walk_enabled = 1'b0;
      walk_from = cycle;
      return;
    end

    if (!walk_enabled) begin
      walk_enabled = 1'b1;
      walk_stretches++;
      foreach (last_read[w, s])
        last_read[w][s] = walk_from;
    end
    walk_enabled_cycles++;

    for (int w = 0; w < 2; w++) begin
      if (dut.u_walker.walk_gnt[w]) begin
        set = int'(dut.u_walker.walk_addr[w]);
        walk_gap(w, set, cycle, "read");
        last_read[w][set] = cycle;
        walk_reads[w]++;
      end
      // A pair passed without a read counts as visited only if the state macro holds no context
      // there that can age, which the probe reads from the macro model itself.
      if (dut.u_walker.pass[w]) begin
        for (int k = 0; k < 2; k++) begin
          set = int'(dut.u_walker.walk_addr[w]) + k;
          word = (w == 0) ? dut.u_state_0.u_macro.mem[set] : dut.u_state_1.u_macro.mem[set];
          if (can_age(word)) begin
            walk_bad_passes[w]++;
            if (walk_bad_passes[w] == 1)
              fail($sformatf("walker: way %0d set %0d passed without a read while its state word %h can age",
                             w, set, word));
            continue;
          end
          walk_gap(w, set, cycle, "passed");
          last_read[w][set] = cycle;
          walk_passes[w]++;
        end
      end
    end
  endtask

  // the interface specification's rule (section Aging): a context that is neither free nor waiting
  // for its verdict (pending with the request sent, or deny with a request outstanding)
  function automatic bit can_age(input logic [63:0] word);
    bit waiting;
    waiting = word[0] && word[2];
`ifdef BENCH_FAULT
    if ($test$plusargs("fault=walk_pass"))
      waiting = 1'b0;
`endif
    return (word[1:0] != 2'd0) && !waiting;
  endfunction

  // Withheld slots
  // A slot is withheld when the scheduler's hold is high at a grant cycle while no BIST has started,
  // which leaves only the walker's request.
  longint grant_cycles = 0;
  longint slots_withheld = 0;
  int     withheld_run = 0;
  int     withheld_run_max = 0;
  int     queue_peak = 0;

  task automatic monitor_slots();
    if (!walk_watch)
      return;
    if (int'(dut.u_walker.used) > queue_peak)
      queue_peak = int'(dut.u_walker.used);
    if (!(dut.u_sched.phase && dut.u_sched.loaded) || dut.bist_started)
      return;
    grant_cycles++;
    if (dut.u_sched.hold) begin
      slots_withheld++;
      withheld_run++;
      if (withheld_run > withheld_run_max)
        withheld_run_max = withheld_run;
    end else begin
      withheld_run = 0;
    end
  endtask

  // each test of a run starts its own counts once the block is back from its resets
  task automatic walker_forget();
    walk_watch = 1'b1;
    walk_enabled = 1'b0;
    walk_from = cycle;
    walk_enabled_cycles = 0;
    walk_stretches = 0;
    for (int w = 0; w < 2; w++) begin
      walk_reads[w] = 0;
      walk_passes[w] = 0;
      walk_bad_passes[w] = 0;
      walk_gap_max[w] = 0;
      walk_violations[w] = 0;
    end
    grant_cycles = 0;
    slots_withheld = 0;
    withheld_run = 0;
    withheld_run_max = 0;
    queue_peak = 0;
  endtask

  task automatic walker_report();
    if (walk_enabled)
      foreach (last_read[w, s])
        walk_gap(w, s, cycle + 1, "unread at the end of the run");
    walk_enabled = 1'b0;
    walk_watch = 1'b0;
    if (walk_enabled_cycles == 0)
      fail("walker: enable never high");
    else if (walk_reads[0] + walk_reads[1] == 0)
      fail("walker: no state read seen");
    for (int w = 0; w < 2; w++)
      $display("walker way %0d: %0d reads and %0d sets passed in %0d cycles with enable high (rises %0d), largest gap %0d cycles, %0d gaps over %0d, %0d passes of a context that can age",
               w, walk_reads[w], walk_passes[w], walk_enabled_cycles, walk_stretches, walk_gap_max[w],
               walk_violations[w], visit_limit, walk_bad_passes[w]);
    $display("walker slots: %0d of %0d grant cycles withheld, longest run %0d, eviction queue peak %0d",
             slots_withheld, grant_cycles, withheld_run_max, queue_peak);
  endtask
`endif

  // AXI4-Lite master on ctrl_clk
  bit     ctrl_closed = 1'b0;
  int     reads_open = 0;
  int     writes_open = 0;
  int     aw_taken = 0;
  int     w_taken = 0;
  logic   previous_bvalid = 1'b0;
  logic   previous_bready = 1'b0;
  logic [1:0] previous_bresp;
  logic   previous_rvalid = 1'b0;
  logic   previous_rready = 1'b0;
  logic [33:0] previous_rbeat;

  always @(ctrl_sample) begin
    if (ctrl_cycle < 6) begin
      previous_bvalid = 1'b0;
      previous_rvalid = 1'b0;
    end else begin
    if (debug && (axi_arvalid || axi_rvalid || axi_awvalid || axi_wvalid || axi_bvalid))
      $display("axi ctrl=%0d ar %b/%b %03h r %b/%b %08h %0d aw %b/%b %03h w %b/%b %08h b %b/%b %0d", ctrl_cycle,
               axi_arvalid, axi_arready, axi_araddr, axi_rvalid, axi_rready, axi_rdata, axi_rresp, axi_awvalid,
               axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wdata, axi_bvalid, axi_bready, axi_bresp);
    if (ctrl_closed && ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready)))
      fail("AXI transfer accepted during ctrl reset");
    if (axi_arvalid && axi_arready)
      reads_open++;
    if (axi_awvalid && axi_awready)
      aw_taken++;
    if (axi_wvalid && axi_wready)
      w_taken++;
    if (axi_rvalid && axi_rready) begin
      if (reads_open == 0)
        fail("AXI read response without a read");
      else
        reads_open--;
    end
    if (axi_bvalid && axi_bready) begin
      if (aw_taken == 0 || w_taken == 0)
        fail("AXI write response before address and data were taken");
      else begin
        aw_taken--;
        w_taken--;
      end
    end
    if (previous_bvalid && !previous_bready && !ctrl_closed && (!axi_bvalid || axi_bresp != previous_bresp))
      fail("AXI write response changed before it was taken");
    if (previous_rvalid && !previous_rready && !ctrl_closed && (!axi_rvalid || {axi_rresp, axi_rdata} != previous_rbeat))
      fail("AXI read response changed before it was taken");
    previous_bvalid = axi_bvalid;
    previous_bready = axi_bready;
    previous_bresp = axi_bresp;
    previous_rvalid = axi_rvalid;
    previous_rready = axi_rready;
    previous_rbeat = {axi_rresp, axi_rdata};
    end
  end

  // order 0 raises address and data together; 1 raises the address three cycles ahead of the
  // data, 2 the data ahead of the address, neither waiting for a ready (AXI forbids that)
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int bready_delay, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    @(ctrl_sample);
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      if (waited == (order == 2 ? 3 : 0)) begin
        axi_awvalid <= #DRIVE 1'b1;
        axi_awaddr <= #DRIVE address;
        axi_awprot <= #DRIVE 3'(next_random());
      end
      if (waited == (order == 1 ? 3 : 0)) begin
        axi_wvalid <= #DRIVE 1'b1;
        axi_wdata <= #DRIVE data;
        axi_wstrb <= #DRIVE strobe;
      end
      @(ctrl_sample);
      address_taken = axi_awvalid && axi_awready;
      data_taken = axi_wvalid && axi_wready;
      if (address_taken) begin
        axi_awvalid <= #DRIVE 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        axi_wvalid <= #DRIVE 1'b0;
        data_done = 1'b1;
      end
      if (++waited > WAIT_LIMIT)
        abort($sformatf("AXI write to %03h not accepted", address));
    end
    repeat (bready_delay) @(ctrl_sample);
    axi_bready <= #DRIVE 1'b1;
    waited = 0;
    do begin
      @(ctrl_sample);
      if (++waited > WAIT_LIMIT)
        abort($sformatf("no AXI write response for %03h", address));
    end while (!(axi_bvalid && axi_bready));
    response = axi_bresp;
    axi_bready <= #DRIVE 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input int rready_delay, output logic [31:0] data,
                          output logic [1:0] response);
    int waited;
    @(ctrl_sample);
    axi_arvalid <= #DRIVE 1'b1;
    axi_araddr <= #DRIVE address;
    axi_arprot <= #DRIVE 3'(next_random());
    waited = 0;
    do begin
      @(ctrl_sample);
      if (++waited > WAIT_LIMIT)
        abort($sformatf("AXI read of %03h not accepted", address));
    end while (!(axi_arvalid && axi_arready));
    axi_arvalid <= #DRIVE 1'b0;
    repeat (rready_delay) @(ctrl_sample);
    axi_rready <= #DRIVE 1'b1;
    waited = 0;
    do begin
      @(ctrl_sample);
      if (++waited > WAIT_LIMIT)
        abort($sformatf("no AXI read response for %03h", address));
    end while (!(axi_rvalid && axi_rready));
    data = axi_rdata;
    response = axi_rresp;
    axi_rready <= #DRIVE 1'b0;
  endtask

  typedef struct {
    logic [7:0]   op;
    logic [511:0] word;
    int           step;
  } ctrl_item_t;

  ctrl_item_t ctrl_queue [$];
  bit         ctrl_busy = 1'b0;

  task automatic ctrl_reset_pulse(input int cycles, input bit probe);
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    @(ctrl_sample);
    ctrl_rst_n <= #DRIVE 1'b0;
    repeat (5) @(ctrl_sample);
    ctrl_closed = 1'b1;
    if (probe) begin
      // an access offered during the reset must wait for its end and then be served
      fork
        axi_read(ADDR_ID, 0, data, read_response);
        axi_write(ADDR_HOLD_RESERVE, PROBE_HOLD_RESERVE, 4'hF, 0, 0, write_response);
        begin
          repeat (cycles) @(ctrl_sample);
          ctrl_rst_n <= #DRIVE 1'b1;
          @(ctrl_sample);
          ctrl_closed = 1'b0;
        end
      join
      if (data != ID_VALUE || read_response != 2'b00)
        fail($sformatf("read of ID across ctrl reset returned %08h response %0d", data, read_response));
      if (write_response != 2'b00)
        fail($sformatf("write across ctrl reset got response %0d", write_response));
    end else begin
      repeat (cycles) @(ctrl_sample);
      ctrl_rst_n <= #DRIVE 1'b1;
      @(ctrl_sample);
      ctrl_closed = 1'b0;
    end
  endtask

  task automatic ctrl_execute(input ctrl_item_t item);
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] compare_mask;
    logic [31:0] low;
    logic [31:0] high;
    logic [11:0] address;
    address = item.word[459:448];
    case (item.op)
      OP_AXI_WRITE: begin
        axi_write(address, item.word[447:416], item.word[387:384], int'(item.word[393:392]),
                  int'(item.word[407:400]), response);
        if (response != item.word[389:388])
          fail($sformatf("step %0d: write to %03h response %0d, expected %0d", item.step, address, response,
                         item.word[389:388]));
      end
      OP_AXI_READ: begin
        axi_read(address, int'(item.word[47:40]), data, response);
        compare_mask = item.word[31:0];
        low = item.word[447:416];
        high = item.word[415:384];
`ifdef BENCH_FAULT
        if (fault_name == "expected_counter" && address >= 12'h040 && address <= 12'h058) begin
          low++;
          high++;
        end
`endif
        if (response != item.word[33:32])
          fail($sformatf("step %0d: read of %03h response %0d, expected %0d", item.step, address, response,
                         item.word[33:32]));
        else if ((data & compare_mask) < low || (data & compare_mask) > high)
          fail($sformatf("step %0d: read of %03h gave %08h, expected %08h..%08h under mask %08h", item.step,
                         address, data, low, high, compare_mask));
        if (address == ADDR_EVICTIONS)
          evictions_read = data;
        checked_reads++;
      end
      OP_CTRL_RESET:
        ctrl_reset_pulse(int'(item.word[503:480]), item.word[448]);
      default: ;
    endcase
  endtask

  initial begin
    ctrl_item_t item;
    ctrl_item_t partner;
    forever begin
      @(ctrl_sample);
      while (ctrl_queue.size() > 0) begin
        ctrl_busy = 1'b1;
        item = ctrl_queue.pop_front();
        // a write and a read of another register go out together
        if (item.op == OP_AXI_WRITE && ctrl_queue.size() > 0 && ctrl_queue[0].op == OP_AXI_READ
            && ctrl_queue[0].word[459:448] != item.word[459:448]) begin
          partner = ctrl_queue.pop_front();
          fork
            ctrl_execute(item);
            ctrl_execute(partner);
          join
        end else
          ctrl_execute(item);
      end
      ctrl_busy = 1'b0;
    end
  end

  // TAP master: TMS and TDI change on the falling edge of tck, TDO is taken on the rising edge
  typedef struct {
    logic [7:0]   op;
    logic [511:0] word;
    int           step;
  } tap_item_t;

  tap_item_t tap_queue [$];
  bit        tap_busy = 1'b0;
  int        bist_starts = 0;
  int        bist_requests = 0;
  string     macro_names [10] = '{"u_key_hi_0", "u_key_hi_1", "u_key_lo_0", "u_key_lo_1", "u_state_0",
                                  "u_state_1", "u_bitmap_0", "u_bitmap_1", "u_hold_0", "u_hold_1"};

  bit tap_idle_known = 1'b0;

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_to_idle();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_idle_known = 1'b1;
  endtask

  // from Run-Test/Idle through a scan and back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    if (!tap_idle_known)
      tap_to_idle();
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int n = 0; n < length; n++) begin
      tap_step(n == length - 1, data_in[n], bit_out);
      data_out[n] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // IDCODE read with a stop in Pause-DR half way, and an instruction load through Pause-IR
  task automatic tap_paused_scans();
    logic [31:0] seen;
    logic        bit_out;
    tap_instruction(4'b0001);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int n = 0; n < 32; n++) begin
      tap_step(n == 15 || n == 31, 1'b0, bit_out);
      seen[n] = bit_out;
      if (n == 15) begin
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
      end
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    checked_tap++;
    if (seen != IDCODE)
      fail($sformatf("TAP IDCODE read through Pause-DR gave %08h", seen));
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b1, bit_out);
    tap_step(1'b1, 1'b1, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b1, bit_out);
    tap_step(1'b1, 1'b1, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_check_bypass_loaded();
  endtask

  // Capture straight to Exit1 and Update, with no Shift state between
  task automatic tap_capture_only(input bit instruction);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, 64'(code), captured);
    if (captured[3:0] != 4'b0101)
      fail($sformatf("TAP instruction register captured %b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic tap_expect(input string what, input int length, input logic [63:0] want,
                            input logic [63:0] data_in);
    logic [63:0] seen;
    logic [63:0] field;
    field = (64'd1 << length) - 1;
    tap_data(length, data_in, seen);
    checked_tap++;
    if ((seen & field) != (want & field))
      fail($sformatf("TAP %s read %0h, expected %0h", what, seen & field, want & field));
  endtask

  task automatic tap_check_bypass(input logic [3:0] code);
    tap_instruction(code);
    tap_check_bypass_loaded();
  endtask

  task automatic tap_check_bypass_loaded();
    logic [63:0] seen;
    logic [63:0] pattern;
    pattern = 64'h0000_0000_0000_00B5;
    tap_data(9, pattern, seen);
    checked_tap++;
    if (seen[0] != 1'b0 || seen[8:1] != pattern[7:0])
      fail($sformatf("TAP BYPASS register shifted out %03h", seen[8:0]));
  endtask

  function automatic logic [9:0] stuck_mask();
    string name;
    logic [9:0] result;
    result = '0;
    if ($value$plusargs("stuck_macro=%s", name))
      foreach (macro_names[n])
        if (macro_names[n] == name)
          result[n] = 1'b1;
    return result;
  endfunction

  task automatic tap_misc();
    tap_to_idle();
    tap_expect("IDCODE after reset", 32, 64'(IDCODE), 64'hFFFF_FFFF);
    tap_check_bypass(4'b0000);
    tap_check_bypass(4'b0111);
    tap_check_bypass(4'b1110);
    tap_paused_scans();
    tap_instruction(4'b1000);
    tap_expect("MBIST_CTRL reset value", 11, 64'h3FF, 64'h155);
    tap_expect("MBIST_CTRL after write", 11, 64'h155, 64'h3FF);
    tap_expect("MBIST_CTRL after write", 11, 64'h3FF, 64'h2AA);
    tap_capture_only(1'b0);
    tap_expect("MBIST_CTRL after an update without shift", 11, 64'h2AA, 64'h3FF);
    tap_instruction(4'b0001);
    tap_capture_only(1'b1);
    tap_check_bypass_loaded();
    tap_instruction(4'b1001);
    tap_expect("MBIST_STAT before any run", 12, 64'h0, 64'hFFF);
    tap_expect("MBIST_STAT after a shift", 12, 64'h0, 64'h0);
  endtask

  // A run is started by a rise of START; done and the fail bits are read from MBIST_STAT.
  task automatic tap_bist(input logic [9:0] macro_mask, input logic [9:0] expect_fail, input int abort_after,
                          input bit abort_by_start, input int step);
    logic [63:0] seen;
    int polls;
    tap_instruction(4'b1000);
    tap_data(11, {53'd0, 1'b0, macro_mask}, seen);
    tap_data(11, {53'd0, 1'b1, macro_mask}, seen);
    bist_starts++;
    tap_instruction(4'b1001);
    polls = 0;
    if (abort_after > 0) begin
      do begin
        tap_data(12, 64'h0, seen);
        if (++polls > 2000)
          abort($sformatf("step %0d: BIST never reported running", step));
      end while (!seen[11]);
      tap_idle(abort_after);
      if (abort_by_start) begin
        tap_instruction(4'b1000);
        tap_data(11, {53'd0, 1'b0, macro_mask}, seen);
        tap_instruction(4'b1001);
        tap_expect("MBIST_STAT after a fall of START", 12, 64'h0, 64'h0);
        return;
      end
      #7.3;
      trst_n = 1'b0;
      #30.0;
      trst_n = 1'b1;
      tap_step(1'b0, 1'b0, seen[0]);
      tap_idle_known = 1'b1;
      tap_expect("IDCODE after TAP reset", 32, 64'(IDCODE), 64'h0);
      tap_instruction(4'b1001);
      tap_expect("MBIST_STAT after TAP reset", 12, 64'h0, 64'h0);
      tap_instruction(4'b1000);
      tap_expect("MBIST_CTRL after TAP reset", 11, 64'h3FF, 64'h3FF);
      return;
    end
    do begin
      tap_idle(16);
      tap_data(12, 64'h0, seen);
      if (++polls > 2000)
        abort($sformatf("step %0d: BIST did not finish", step));
    end while (!seen[10]);
    checked_tap++;
    if (seen[11])
      fail($sformatf("step %0d: MBIST_STAT running with done set", step));
    if (seen[9:0] != expect_fail)
      fail($sformatf("step %0d: BIST fail bits %b, expected %b", step, seen[9:0], expect_fail));
    else
      $display("BIST mask %03h: fail bits %03h as expected", macro_mask, seen[9:0]);
  endtask

  task automatic tap_reset_in_traffic(input int nanoseconds);
    logic [63:0] seen;
    logic unused;
    tap_to_idle();
    tap_instruction(4'b1000);
    tap_data(11, 64'h155, seen);
    tap_instruction(4'b1111);
    tap_idle(3);
    #4.1;
    trst_n = 1'b0;
    #(real'(nanoseconds));
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    tap_idle_known = 1'b1;
    tap_expect("IDCODE after TAP reset", 32, 64'(IDCODE), 64'h0);
    tap_instruction(4'b1000);
    tap_expect("MBIST_CTRL after TAP reset", 11, 64'h3FF, 64'h3FF);
  endtask

  initial begin
    tap_item_t item;
    logic [9:0] expect_fail;
    forever begin
      @(posedge tck);
      while (tap_queue.size() > 0) begin
        tap_busy = 1'b1;
        item = tap_queue.pop_front();
        case (item.op)
          OP_TAP_MISC:
            tap_misc();
          OP_TAP_BIST: begin
            expect_fail = item.word[425:416];
            if (item.word[432])
              expect_fail = stuck_mask();
            tap_bist(item.word[457:448], expect_fail, int'(item.word[415:384]), item.word[433], item.step);
          end
          OP_TAP_RESET:
            tap_reset_in_traffic(int'(item.word[503:480]));
          OP_TAP_READ: begin
            tap_instruction(item.word[451:448]);
            tap_expect($sformatf("step %0d register %b", item.step, item.word[451:448]), int'(item.word[391:384]),
                       64'(item.word[447:416]), 64'h0);
          end
          default: ;
        endcase
      end
      tap_busy = 1'b0;
    end
  end

`ifdef BENCH_FAULT
  // Deliberate faults at the ports, one per run (+fault=<name>), to show that each check fires.
  string  fault_name = "";
  int     fault_egress_count = 0;
  int     fault_request_count = 0;
  bit     fault_replay = 1'b0;
  logic [127:0] fault_replay_data;
  bit     fault_stability_done = 1'b0;
  bit     fault_reset_done = 1'b0;

  initial
    if ($value$plusargs("fault=%s", fault_name))
      $display("fault injected: %s", fault_name);

  // port values as the bench sees them
  always_comb begin
    fault_egr_data = '0;
    fault_egr_valid = 1'b0;
    fault_free_handle = '0;
    fault_req_data = '0;
    fault_req_valid = 1'b0;
    fault_axi_rdata = '0;
    fault_tdo = 1'b0;
    fault_axi_arready = 1'b0;
    if (fault_name == "axi_in_reset" && ctrl_closed && axi_arvalid)
      fault_axi_arready = 1'b1;
    if (fault_name == "egress_length" && dut_egr_data[15:0] == 16'd20)
      fault_egr_data[46] = 1'b1;
    if (fault_name == "egress_lost" && dut_egr_valid && dut_egr_data[15:0] == 16'd20)
      fault_egr_valid = 1'b1;
    if (fault_name == "egress_twice" && fault_replay) begin
      fault_egr_valid = !dut_egr_valid;
      fault_egr_data = dut_egr_data ^ fault_replay_data;
    end
    if (fault_name == "free_handle" && dut_free_valid && fault_egress_count >= 10)
      fault_free_handle[20] = 1'b1;
    if (fault_name == "request_tag" && dut_acl_req_valid && fault_request_count == 3)
      fault_req_data[309] = 1'b1;
    if (fault_name == "request_key" && dut_acl_req_valid && fault_request_count == 3)
      fault_req_data[7] = 1'b1;
    if (fault_name == "request_lost" && dut_acl_req_valid && fault_request_count == 3)
      fault_req_valid = 1'b1;
    if (fault_name == "axi_data")
      fault_axi_rdata[0] = 1'b1;
    if (fault_name == "tdo")
      fault_tdo = 1'b1;
  end

  task automatic fault_cycle();
    if (dut_egr_valid && egr_ready)
      fault_egress_count++;
    if (dut_acl_req_valid && acl_req_ready)
      fault_request_count++;
    fault_replay <= #DRIVE fault_name == "egress_twice" && dut_egr_valid && egr_ready && dut_egr_data[15:0] == 16'd20;
    fault_replay_data <= #DRIVE dut_egr_data;
    fault_frag_ready <= #DRIVE 1'b0;
    if (fault_name == "stability" && !fault_stability_done && dut_egr_valid && !egr_ready) begin
      fault_stability_done = 1'b1;
      fault_egr_valid_hold();
    end
    if (fault_name == "ready_in_reset" && !fault_reset_done && core_reset_active && core_reset_acted
        && core_reset_released) begin
      fault_reset_done = 1'b1;
      fault_frag_ready <= #DRIVE 1'b1;
    end
    if (fault_name == "closed" && fragments_closed && cycle >= fragments_closed_from + 10 && !fault_reset_done) begin
      fault_reset_done = 1'b1;
      fault_frag_ready <= #DRIVE 1'b1;
    end
  endtask

  // a valid that falls for one cycle under backpressure
  task automatic fault_egr_valid_hold();
    fork
      begin
        #DRIVE;
        force egr_valid = 1'b0;
        @(core_sample);
        #DRIVE;
        release egr_valid;
      end
    join_none
  endtask
`endif

  // step sequencer
  task automatic wait_core(input int count);
    repeat (count) @(core_after);
  endtask

  task automatic wait_fragments(input int step);
    int waited;
    waited = 0;
    while (fragment_queue.size() > 0) begin
      @(core_after);
      if (++waited > WAIT_LIMIT)
        abort($sformatf("step %0d: fragment not accepted for %0d cycles", step, WAIT_LIMIT));
    end
  endtask

  task automatic wait_verdicts(input int step, input int through_deadline);
    int waited;
    bit due;
    waited = 0;
    forever begin
      due = 1'b0;
      foreach (verdict_queue[n])
        if (verdict_queue[n].deadline <= through_deadline)
          due = 1'b1;
      if (!due)
        break;
      @(core_after);
      if (++waited > WAIT_LIMIT)
        abort($sformatf("step %0d: verdict of step %0d not accepted for %0d cycles", step, verdict_queue[0].step,
                        WAIT_LIMIT));
    end
    // a fragment after the verdict is accepted two or more cycles later
    if (last_verdict_accept + 2 > fragment_gate)
      fragment_gate = last_verdict_accept + 2;
  endtask

  task automatic wait_quiet(input int step, input int quiet);
    int calm;
    int waited;
    wait_fragments(step);
    wait_verdicts(step, 32'h7FFF_FFFF);
    force_ready = 1'b1;
    calm = 0;
    waited = 0;
    while (calm < quiet || core_reset_active) begin
      @(core_after);
      if (egr_valid || free_valid || acl_req_valid)
        calm = 0;
      else
        calm++;
      if (++waited > WAIT_LIMIT)
        abort($sformatf("step %0d: outputs never went quiet", step));
    end
    force_ready = 1'b0;
    check_due(step);
  endtask

  // every handle that the model let out before this quiet point must have left
  task automatic check_due(input int step);
    int kind;
    if (ignore_outputs)
      return;
    for (int index = 0; index < HANDLE_LIMIT; index++) begin
      if (!pushed[index] || handle_state[index] != STATE_OUT)
        continue;
      kind = record_kind(index);
      if ((kind == KIND_EGRESS || kind == KIND_FREE || kind == KIND_EITHER) && record_due(index) < step)
        fail($sformatf("step %0d: handle %08h was due at step %0d and has not left", step, record_handle(index),
                       record_due(index)));
    end
  endtask

  task automatic wait_ctrl(input int step);
    int waited;
    waited = 0;
    while (ctrl_queue.size() > 0 || ctrl_busy) begin
      @(core_after);
      if (++waited > WAIT_LIMIT * 4)
        abort($sformatf("step %0d: AXI queue stuck", step));
    end
  endtask

  task automatic wait_tap(input int step);
    longint waited;
    waited = 0;
    while (tap_queue.size() > 0 || tap_busy) begin
      @(core_after);
      if (++waited > 300000)
        abort($sformatf("step %0d: TAP queue stuck", step));
    end
  endtask

  task automatic push_verdict(input logic [511:0] word, input int step);
    verdict_item_t item;
    item.word = word[31:0];
    item.mode = int'(word[465:464]);
    item.request = int'(word[463:448]);
    item.delay = int'(word[503:480]);
    item.deadline = word[447:416] == 32'hFFFF_FFFF ? 32'h7FFF_FFFF : int'(word[447:416]);
    item.step = step;
    item.earliest = 0;
    item.withdraw = 0;
    if (item.mode == TAG_REQUEST && (item.request >= HANDLE_LIMIT || !pushed[item.request]))
      abort($sformatf("step %0d: verdict names a fragment that was not sent", step));
    verdict_queue.push_back(item);
    verdicts_pushed++;
  endtask

  task automatic core_reset_pulse(input int cycles, input bit bypass, input int step);
    wait_fragments(step);
    @(core_after);
    core_rst_n <= #DRIVE 1'b0;
`ifdef BENCH_FAULT
    if (fault_name != "test_mode")
`endif
    test_mode <= #DRIVE bypass;
    core_reset_bypass = bypass;
    core_reset_fall = cycle;
    if (debug)
      $display("core reset falls at cycle %0d, test_mode %b", cycle, bypass);
    core_reset_released = 1'b0;
    core_reset_acted = 1'b0;
    core_reset_active = 1'b1;
    fragments_closed = 1'b0;
    wait_core(5 + cycles);
    core_rst_n <= #DRIVE 1'b1;
    core_reset_release = cycle;
    core_reset_released = 1'b1;

    // test_mode falls only once the synchronizer stages hold the released level too
    if (bypass) begin
      wait_core(4);
      test_mode <= #DRIVE 1'b0;
    end
  endtask

  task automatic run_steps();
    logic [511:0]   word;
    logic [7:0]     op;
    fragment_item_t fragment;
    ctrl_item_t     ctrl_item;
    tap_item_t      tap_item;
    int             index;
    int             target;
    int             waited;
    logic [511:0]   auto_word;
    for (int step = 0; step < STEP_LIMIT; step++) begin
      word = steps[step];
      op = word[511:504];
      if (debug)
        $display("step %0d op %02h cycle %0d", step, op, cycle);
      wait_verdicts(step, step);
      case (op)
        OP_NOP: ;
        OP_FRAG: begin
          index = int'(word[463:448]);
          if (index >= HANDLE_LIMIT || record_handle(index) != word[356:325])
            abort($sformatf("step %0d: fragment handle %08h does not match the expected file", step, word[356:325]));
          fragment_sent[index] = word[383:0];
          sent_step[index] = step;
          pushed[index] = 1'b1;
          fragment.data = word[383:0];
          fragment.index = index;
          fragment.idle = int'(word[503:480]);
          fragment.earliest = fragment_gate;
          fragment.withdraw = 0;
          fragment_queue.push_back(fragment);
        end
        OP_VERDICT: begin
          if (word[466]) begin
            push_verdict(word, step);
          end else begin
            wait_quiet(step, 16);
            push_verdict(word, step);
            target = verdicts_pushed;
            waited = 0;
            while (verdicts_accepted < target) begin
              @(core_after);
              if (++waited > WAIT_LIMIT)
                abort($sformatf("step %0d: verdict not accepted", step));
            end
            fragment_gate = last_verdict_accept + 2;
          end
        end
        OP_WAIT:
          wait_core(int'(word[503:480]));
        OP_WAIT_UNTIL: begin
          if (cycle > core_reset_release + longint'(word[503:480]))
            fail($sformatf("step %0d: already %0d cycles after the core reset, past %0d", step,
                           cycle - core_reset_release, word[503:480]));
          while (cycle < core_reset_release + longint'(word[503:480]))
            @(core_after);
        end
        OP_SYNC:
          wait_quiet(step, int'(word[503:480]));
        OP_CORE_RESET: begin
          core_reset_pulse(int'(word[503:480]), word[448], step);
          auto_list.delete();
        end
        OP_CTRL_RESET, OP_AXI_WRITE, OP_AXI_READ: begin
          ctrl_item.op = op;
          ctrl_item.word = word;
          ctrl_item.step = step;
          ctrl_queue.push_back(ctrl_item);
        end
        OP_CTRL_WAIT:
          wait_ctrl(step);
        OP_BACKPRESSURE: begin
          ready_egress = int'(word[456:448]);
          ready_free = int'(word[424:416]);
          ready_request = int'(word[392:384]);
          backpressure_until = word[503:480] == 0 ? 0 : cycle + longint'(word[503:480]);
        end
        OP_TAP_BIST, OP_TAP_MISC, OP_TAP_RESET, OP_TAP_READ: begin
          if (op == OP_TAP_BIST)
            bist_requests++;
          tap_item.op = op;
          tap_item.word = word;
          tap_item.step = step;
          tap_queue.push_back(tap_item);
        end
        OP_TAP_WAIT:
          wait_tap(step);
        OP_FORGET:
          foreach (generation_known[n])
            generation_known[n] = 1'b0;
        OP_CLOSED: begin
          fragments_closed = 1'b1;
          fragments_closed_from = cycle + longint'(word[503:480]);
        end
        OP_BIST_STARTED: begin
          wait_verdicts(step, 32'h7FFF_FFFF);
          waited = 0;
          while (bist_starts < bist_requests) begin
            @(core_after);
            if (++waited > 300000)
              abort($sformatf("step %0d: BIST start never shifted in", step));
          end
          wait_core(int'(word[503:480]));
        end
        OP_IGNORE_OUTPUTS:
          ignore_outputs = 1'b1;
        OP_AUTO_VERDICT: begin
          // permit with the fragment index as action, in the order the requests came out
          foreach (auto_list[n]) begin
            index = auto_list[n];
            if (index >= int'(word[479:448]) && index <= int'(word[447:416]) && !auto_answered[index]) begin
              auto_answered[index] = 1'b1;
              auto_word = '0;
              auto_word[511:504] = OP_VERDICT;
              auto_word[463:448] = 16'(index);
              auto_word[447:416] = 32'hFFFF_FFFF;
              auto_word[31:0] = {10'd0, 8'(index), 1'b1, 13'd0};
              push_verdict(auto_word, step);
            end
          end
        end
        OP_END: begin
          finish_run(word, step);
          return;
        end
        OP_UNREAD:
          abort($sformatf("step %0d: stimulus file missing or cut short", step));
        default:
          abort($sformatf("step %0d: unknown opcode %02h", step, op));
      endcase
    end
    abort("stimulus has no end step");
  endtask

  function automatic bit attack_run(input string name);
    return name == "flood" || name == "hammer" || name == "flood_hammer" || name == "pause_stream"
           || name == "stale_tick" || name == "stale_hammer";
  endfunction

  task automatic attack_figures();
    int wait_max;
    $display("attack load: %0d fragments back to back in %0d cycles; known verdict: %0d to egress (longest %0d cycles), %0d freed (longest %0d cycles)",
             loaded_fragments, loaded_cycles, known_egress, known_egress_max, known_free, known_free_max);
    if (loaded_fragments == 0)
      fail("no fragment offered back to back, so no rate");
    else
      $display("FIGURE %s_frag_cycles %0.3f", test_name, real'(loaded_cycles) / real'(loaded_fragments));
    wait_max = known_egress_max > known_free_max ? known_egress_max : known_free_max;
    if (known_egress + known_free == 0)
      fail("no fragment with a known verdict, so no wait");
    else
      $display("FIGURE %s_wait_cycles %0d", test_name, wait_max);
  endtask

  task automatic finish_run(input logic [511:0] word, input int step);
    int verdicts_in_window;
    int slots;
    real slot_cycles;
    wait_ctrl(step);
    wait_tap(step);
    wait_quiet(step, 32);
`ifdef BENCH_WHITEBOX
    walker_report();
`else
    $display("walker visit bound not checked in this build (+define+BENCH_WHITEBOX)");
`endif
    for (int index = 0; index < HANDLE_LIMIT; index++) begin
      if (!pushed[index])
        continue;
      if (handle_state[index] == STATE_IDLE)
        fail($sformatf("handle %08h was never accepted", record_handle(index)));
      else if (handle_state[index] == STATE_OUT && record_kind(index) != KIND_LOST && !ignore_outputs)
        fail($sformatf("handle %08h never left the block", record_handle(index)));
      if (record_request_certain(index) && !request_seen[index] && !request_lost[index] && !ignore_outputs)
        fail($sformatf("request for handle %08h never sent", record_handle(index)));
    end
    if (word[480]) begin
      verdicts_in_window = 0;
      foreach (verdict_accepts[n])
        if (verdict_accepts[n] >= first_accept && verdict_accepts[n] <= last_accept)
          verdicts_in_window++;
      slots = fragments_accepted + verdicts_in_window + int'(evictions_read) - 1;
      if (slots <= 0)
        fail("no slots for the slot figure");
      else begin
        slot_cycles = real'(last_accept - first_accept) / real'(slots);
        $display("slot figure: %0d cycles, %0d fragments, %0d verdicts, %0d evictions", last_accept - first_accept,
                 fragments_accepted, verdicts_in_window, evictions_read);
        $display("fragment port: %0d cycles waiting for frag_ready, %0d cycles with nothing offered; %0d cycles of verdicts waiting",
                 stall_ready, stall_offer, verdict_wait);
        $display("FIGURE slot_cycles %0.3f", slot_cycles);
        if (slot_cycles > 2.0)
          fail($sformatf("slot_cycles %0.3f above 2.0", slot_cycles));
      end
    end
    // the minimum-fragment workload must keep every slot
`ifdef BENCH_WHITEBOX
    if (word[480] && slots_withheld > 0)
      fail($sformatf("walker: %0d slots withheld in the slot-rate run, longest run %0d", slots_withheld,
                     withheld_run_max));
`endif
    if (attack_run(test_name))
      attack_figures();
    if (word[481]) begin
      if (latency_samples == 0)
        fail("no latency samples");
      $display("latency: %0d samples", latency_samples);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > latency_limit)
        fail($sformatf("latency %0d cycles above %0d", latency_max, latency_limit));
    end
  endtask

  // Directed BIST tests
  // These build their stimulus here instead of reading tests/cases, because each is timed against
  // S, the core edge at which START leaves its two-flop synchronizer, or against the end of a run.
  localparam logic [11:0]  ADDR_STATUS = 12'h004;
  localparam logic [3:0]   IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]   IR_MBIST_STAT = 4'b1001;
  localparam logic [9:0]   MASK_ALL = 10'h3FF;
  localparam logic [319:0] SECRET_RESET = 320'hfa01acbe_3bb7426a_0cf23080_a32dcb77_b4307bae_cb2bcad0_b08fa343_3d256741_c20e5b25_da565a6d;
  localparam int           EDGE_MARGIN_PS = 100;
  localparam longint       RUN_LIMIT = 20000;

  int next_index = 0;
  int next_datagram = 0;

  function automatic bit directed_test(input string name);
    return name == "bist_race" || name == "bist_hold_wait" || name == "bist_capture"
           || name == "bist_reset_capture";
  endfunction

  function automatic logic [31:0] directed_handle(input int index);
    return {16'h00D1, 16'(index)};
  endfunction

  function automatic int new_index();
    next_index++;
    return next_index;
  endfunction

  // IPv4 key with a new identification
  function automatic logic [296:0] new_key();
    logic [296:0] key;
    next_datagram++;
    key = '0;
    key[31:0] = 32'hC0A8_0A01;
    key[159:128] = 32'h0A0B_0C0D;
    key[271:256] = 16'(next_datagram * 40503);
    key[295:288] = 8'd17;
    return key;
  endfunction

  // Toeplitz hash with the reset secret
  function automatic logic [7:0] key_set(input logic [296:0] key);
    logic [7:0] set;
    set = '0;
    for (int j = 0; j < 8; j++)
      for (int i = 0; i < 297; i++)
        set[j] = set[j] ^ (key[i] & SECRET_RESET[i + j]);
    return set;
  endfunction

  // tag of a new context in a set with both ways free, generation relative
  function automatic logic [12:0] free_set_tag(input logic [7:0] set);
    return {set[0], set, 4'd0};
  endfunction

  function automatic logic [127:0] egress_word(input int index, input int offset_units, input int length,
                                               input logic [7:0] action, input logic [12:0] tag, input bit more);
    logic [127:0] word;
    word = '0;
    word[31:0] = directed_handle(index);
    word[45:32] = 14'(offset_units * 8);
    word[59:46] = 14'(length);
    word[67:60] = action;
    word[80:68] = tag;
    word[81] = offset_units == 0;
    word[82] = !more;
    return word;
  endfunction

  task automatic expect_handle(input int index, input int kind, input int order, input int group, input int seq,
                               input logic [127:0] descriptor, input bit request, input logic [12:0] request_tag);
    logic [255:0] record;
    record = '0;
    record[31:0] = directed_handle(index);
    record[34:32] = 3'(kind);
    record[42:40] = 3'(order);
    record[63:44] = 20'(group);
    record[95:64] = 32'(seq);
    record[223:96] = descriptor;
    record[224] = request;
    record[237:225] = request_tag;
    record[238] = request;
    record[255:240] = 16'hFFFF;
    expected[index] = record;
  endtask

  task automatic offer_fragment(input int index, input logic [296:0] key, input int offset_units, input int length,
                                input bit more, input longint earliest, input longint withdraw);
    fragment_item_t item;
    item.data = '0;
    item.data[296:0] = key;
    item.data[309:297] = 13'(offset_units);
    item.data[310] = more;
    item.data[324:311] = 14'(length);
    item.data[356:325] = directed_handle(index);
    item.index = index;
    item.idle = 0;
    item.earliest = earliest;
    item.withdraw = withdraw;
    fragment_sent[index] = item.data;
    sent_step[index] = -1;
    pushed[index] = 1'b1;
    fragment_queue.push_back(item);
  endtask

  task automatic offer_verdict(input int index, input bit permit, input logic [7:0] action, input longint earliest,
                               input longint withdraw);
    verdict_item_t item;
    item.word = {10'd0, action, permit, 13'd0};
    item.mode = TAG_REQUEST;
    item.request = index;
    item.delay = 0;
    item.deadline = 32'h7FFF_FFFF;
    item.step = -1;
    item.earliest = earliest;
    item.withdraw = withdraw;
    verdict_queue.push_back(item);
    verdicts_pushed++;
  endtask

  // last cycle with frag_ready high, for the slot phase
  longint ready_last = 0;

  always @(core_after)
    if (frag_ready)
      ready_last = cycle;

  task automatic wait_open();
    while (core_reset_active)
      @(core_after);
  endtask

  task automatic case_reset(input int cycles);
    core_reset_pulse(cycles, 1'b0, -1);
    wait_open();
    foreach (generation_known[n])
      generation_known[n] = 1'b0;
    order_last.delete();
    either_choice.delete();
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    axi_read(ADDR_STATUS, 0, status, response);
    checked_reads++;
    if (response != 2'b00)
      fail($sformatf("read of STATUS response %0d", response));
  endtask

  // polls STATUS until it shows the run (running or done) or the cycle limit passes
  task automatic wait_run_begun(input longint last_cycle, output logic [31:0] status);
    do
      read_status(status);
    while (status[2:1] == 2'b00 && cycle < last_cycle);
  endtask

  // Core edge m rises at 1 ns plus m periods, and the sample where cycle becomes m comes just before it.
  function automatic longint since_first_edge_ps(input realtime moment);
    return longint'(moment * 1000.0 + 0.5) - 1000;
  endfunction

  function automatic int edge_distance_ps(input realtime moment);
    longint phase;
    phase = since_first_edge_ps(moment) % longint'(period_ps);
    return int'(phase < longint'(period_ps) - phase ? phase : longint'(period_ps) - phase);
  endfunction

  function automatic longint edge_after(input realtime moment);
    return since_first_edge_ps(moment) / longint'(period_ps) + 1;
  endfunction

  // shifts START 1 and the mask into MBIST_CTRL, which must be selected, and stops in Pause-DR
  task automatic tap_arm_start(input logic [9:0] mask);
    logic        bit_out;
    logic [10:0] value;
    value = {1'b1, mask};
    if (!tap_idle_known)
      tap_to_idle();
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int n = 0; n < 11; n++)
      tap_step(n == 10, value[n], bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // The update edge is the third TCK edge after Pause-DR. Stay in Pause-DR until that edge is at
  // least 100 ps from every core edge, so that the synchronizer takes START at a known core edge.
  task automatic tap_align_start();
    logic bit_out;
    while (edge_distance_ps($realtime + 60.0) < EDGE_MARGIN_PS)
      tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Also wait until frag_ready will be high on S+1 (ready_late 0) or on S+2 (ready_late 1). A TCK
  // period is 24 core cycles and 8 ps, so that parity holds for about a hundred TCK periods.
  task automatic tap_align_phase(input bit ready_late);
    logic   bit_out;
    longint start_edge;
    int     waited;
    waited = 0;
    forever begin
      start_edge = edge_after($realtime + 60.0) + 1;
      if (edge_distance_ps($realtime + 60.0) >= EDGE_MARGIN_PS && ((start_edge + 1 - ready_last) % 2 == 0) != ready_late)
        break;
      if (++waited > 250) begin
        fail("BIST race: slot phase never aligned with START");
        break;
      end
      tap_step(1'b0, 1'b0, bit_out);
    end
  endtask

  // Pause-DR to Run-Test/Idle through Update-DR; returns S
  task automatic tap_release_start(output longint start_edge);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    start_edge = edge_after($realtime) + 1;
    fragments_closed = 1'b1;
    fragments_closed_from = start_edge + 3;
  endtask

  task automatic tap_start_low();
    logic [63:0] seen;
    if (!tap_idle_known)
      tap_to_idle();
    tap_instruction(IR_MBIST_CTRL);
    tap_data(11, {53'd0, 1'b0, MASK_ALL}, seen);
  endtask

  task automatic tap_wait_done(input logic [9:0] expect_fail, input string when);
    logic [63:0] seen;
    int          polls;
    tap_instruction(IR_MBIST_STAT);
    polls = 0;
    do begin
      tap_idle(16);
      tap_data(12, 64'h0, seen);
      if (++polls > 200) begin
        fail($sformatf("MBIST_STAT shows no done %s", when));
        return;
      end
    end while (!seen[10]);
    checked_tap++;
    if (seen[11])
      fail($sformatf("MBIST_STAT running with done set %s", when));
    if (seen[9:0] != expect_fail)
      fail($sformatf("BIST fail bits %03h %s, expected %03h", seen[9:0], when, expect_fail));
  endtask

  // BIST request against a transfer
  task automatic race_case(input int variant, input bit ready_late);
    logic [296:0] key;
    logic [296:0] other_key;
    logic [12:0]  tag;
    logic [12:0]  other_tag;
    logic [7:0]   set;
    logic [7:0]   other_set;
    logic [7:0]   action;
    logic [31:0]  status;
    int           first;
    int           index;
    int           second;
    int           taken;
    int           verdicts_before;
    bit           requested;
    longint       start_edge;
    string        label;

    fork
      case_reset(10);
      tap_start_low();
    join

    // datagram P, permitted
    key = new_key();
    set = key_set(key);
    tag = free_set_tag(set);
    action = 8'(8'h60 + 8'(variant));
    first = new_index();
    expect_handle(first, KIND_EGRESS, 0, 0, 0, egress_word(first, 0, 64, action, tag, 1'b1), 1'b1, tag);
    offer_fragment(first, key, 0, 64, 1'b1, 0, 0);
    offer_verdict(first, 1'b1, action, 0, 0);
    wait_quiet(-1, 16);
    if (handle_state[first] != STATE_DONE)
      fail($sformatf("BIST race: first fragment %08h of a permitted datagram never left", directed_handle(first)));

    index = new_index();
    second = 0;
    case (variant)
      0: expect_handle(index, KIND_EGRESS, 0, 0, 0, egress_word(index, 20, 8, action, tag, 1'b1), 1'b0, '0);
      1: begin
        do begin
          other_key = new_key();
          other_set = key_set(other_key);
        end while (!other_set[0] || other_set == set);
        other_tag = free_set_tag(other_set);
        expect_handle(index, KIND_LOST, 0, 0, 0, '0, 1'b1, other_tag);
      end
      default: begin
        // datagram R, two fragments held for its verdict
        do begin
          other_key = new_key();
          other_set = key_set(other_key);
        end while (other_set == set);
        other_tag = free_set_tag(other_set);
        second = new_index();
        expect_handle(index, KIND_EGRESS, ORDER_EGRESS, 1, 0, egress_word(index, 0, 64, 8'hA5, other_tag, 1'b1), 1'b1,
                      other_tag);
        expect_handle(second, KIND_EGRESS, ORDER_EGRESS, 1, 1, egress_word(second, 8, 16, 8'hA5, other_tag, 1'b1),
                      1'b0, '0);
        offer_fragment(index, other_key, 0, 64, 1'b1, 0, 0);
        offer_fragment(second, other_key, 8, 16, 1'b1, 0, 0);
        wait_quiet(-1, 16);
        if (!request_seen[index])
          fail($sformatf("BIST race: no policy request for %08h", directed_handle(index)));
      end
    endcase

    // START, then the offer up to S+7. It begins at S+1, because a fragment taken on S itself is
    // granted before START closes anything.
    tap_arm_start(MASK_ALL);
    tap_align_phase(ready_late);
    tap_release_start(start_edge);
    verdicts_before = verdicts_accepted;
    case (variant)
      0: offer_fragment(index, key, 20, 8, 1'b1, start_edge + 1, start_edge + 7);
      1: offer_fragment(index, other_key, 0, 64, 1'b1, start_edge + 1, start_edge + 7);
      default: offer_verdict(index, 1'b1, 8'hA5, start_edge + 1, start_edge + 7);
    endcase

    wait_run_begun(start_edge + RUN_LIMIT, status);
    if (status[2:1] == 2'b00) begin
      fail($sformatf("BIST race: no run within %0d cycles of START (STATUS %08h)", RUN_LIMIT, status));
      return;
    end

    // A request that comes out after the run has begun still has its way checked.
    requested = request_seen[index];
    if (variant == 1)
      wait_core(64);

    // what was taken must have had its effect before the run
    taken = -1;
    if (variant != 2 && handle_state[index] != STATE_IDLE)
      taken = int'(accept_cycle[index] - start_edge);
    if (variant == 2 && verdicts_accepted > verdicts_before)
      taken = int'(last_verdict_accept - start_edge);
    label = variant == 0 ? "fragment of a permitted datagram" : variant == 1 ? "first fragment" : "permit verdict";
    if (taken < 0)
      $display("BIST race: %s not taken, frag_ready on S+%0d", label, ready_late ? 2 : 1);
    else
      $display("BIST race: %s taken at S+%0d, frag_ready on S+%0d", label, taken, ready_late ? 2 : 1);
    if (taken < 0)
      return;
    case (variant)
      0:
        if (handle_state[index] != STATE_DONE)
          fail($sformatf("BIST race: fragment %08h of a permitted datagram, taken %0d cycles after START, had not left on egr_* when STATUS showed the run (%08h)",
                         directed_handle(index), taken, status));
      1: begin
        if (!requested)
          fail($sformatf("BIST race: first fragment %08h, taken %0d cycles after START, sent no policy request before STATUS showed the run (%08h)",
                         directed_handle(index), taken, status));
        if (request_seen[index] && !request_tag[index][12])
          fail($sformatf("BIST race: first fragment %08h, taken %0d cycles after START, got way 0 of odd set %0d with both ways free, expected way 1",
                         directed_handle(index), taken, other_set));
      end
      default:
        for (int n = index; n <= second; n++)
          if (handle_state[n] != STATE_DONE)
            fail($sformatf("BIST race: permit verdict taken %0d cycles after START, held fragment %08h had not left on egr_* when STATUS showed the run (%08h)",
                           taken, directed_handle(n), status));
    endcase
  endtask

  task automatic bist_race();
    for (int late = 0; late < 2; late++)
      for (int variant = 0; variant < 3; variant++)
        race_case(variant, late[0]);
  endtask

  // BIST request while a fragment waits for a hold entry
  task automatic bist_hold_wait();
    logic [296:0] keys [$];
    int           firsts [$];
    int           held [$];
    bit           permits [$];
    bit           set_used [256];
    logic [296:0] key;
    logic [7:0]   set;
    logic [12:0]  tag;
    logic [31:0]  status;
    logic [7:0]   action;
    int           unallocated;
    int           middles;
    int           count;
    int           first;
    int           index;
    int           chosen;
    int           waiting;
    longint       start_edge;

    fork
      wait_open();
      tap_start_low();
    join
    foreach (set_used[n])
      set_used[n] = 1'b0;

    // Fill the hold pool, the ACL engine keeping its verdicts. A grant needs an entry in each bank,
    // and the banks stay within one entry of each other, so a fragment is sent only while two or more
    // entries will be left for it.
    read_status(status);
    unallocated = int'(status[25:16]);
    while (unallocated > 1) begin
      do begin
        key = new_key();
        set = key_set(key);
      end while (set_used[set]);
      set_used[set] = 1'b1;
      count = keys.size();
      tag = free_set_tag(set);
      action = 8'(count + 1);
      middles = unallocated - 3 > 7 ? 7 : unallocated - 3 < 0 ? 0 : unallocated - 3;
      first = next_index + 1;
      for (int n = 0; n <= middles; n++) begin
        index = new_index();
        expect_handle(index, count % 5 == 4 ? KIND_FREE : KIND_EGRESS, count % 5 == 4 ? ORDER_FREE : ORDER_EGRESS,
                      count + 1, n, egress_word(index, n == 0 ? 0 : 7 + n, n == 0 ? 64 : 8, action, tag, 1'b1),
                      n == 0, tag);
        offer_fragment(index, key, n == 0 ? 0 : 7 + n, n == 0 ? 64 : 8, 1'b1, 0, 0);
      end
      keys.push_back(key);
      firsts.push_back(first);
      held.push_back(middles + 1);
      permits.push_back(count % 5 != 4);
      wait_quiet(-1, 16);
      read_status(status);
      if (int'(status[25:16]) != unallocated - middles - 2)
        fail($sformatf("BIST hold wait: %0d unallocated hold entries after a datagram of %0d fragments, expected %0d",
                       status[25:16], middles + 1, unallocated - middles - 2));
      unallocated = int'(status[25:16]);
    end

    chosen = -1;
    foreach (held[n])
      if (held[n] < 8 && permits[n])
        chosen = n;
    if (chosen < 0) begin
      fail("BIST hold wait: no permitted datagram with fewer than eight held fragments");
      return;
    end
    $display("BIST hold wait: %0d datagrams hold %0d fragments, STATUS %08h", keys.size(), next_index, status);

    // one more fragment of that datagram, taken about 70 cycles before START reaches the core
    waiting = new_index();
    expect_handle(waiting, KIND_EGRESS, 0, 0, 0,
                  egress_word(waiting, 7 + held[chosen], 8, 8'(chosen + 1), free_set_tag(key_set(keys[chosen])), 1'b1),
                  1'b0, '0);
    tap_arm_start(MASK_ALL);
    tap_align_start();
    offer_fragment(waiting, keys[chosen], 7 + held[chosen], 8, 1'b1, 0, 0);
    tap_release_start(start_edge);
    if (handle_state[waiting] != STATE_OUT) begin
      fail($sformatf("BIST hold wait: fragment %08h was not waiting in the port register when START rose",
                     directed_handle(waiting)));
      return;
    end

    // Verdicts from S+50, back to back in the order of the requests. Verdicts take slots first, so
    // the waiting fragment gets its slot only after the last one.
    foreach (firsts[n])
      offer_verdict(firsts[n], permits[n], 8'(n + 1), start_edge + 50, 0);
    wait_run_begun(start_edge + RUN_LIMIT, status);
    if (status[2:1] == 2'b00)
      abort($sformatf("BIST hold wait: fragment %08h waits for a hold entry and no run began within %0d cycles of START (STATUS %08h, %0d of %0d verdicts taken)",
                      directed_handle(waiting), RUN_LIMIT, status, verdicts_accepted, verdicts_pushed));

    $display("BIST hold wait: fragment taken at S-%0d, %0d of %0d verdicts taken from S+50, run seen at S+%0d",
             start_edge - accept_cycle[waiting], verdicts_accepted, verdicts_pushed, cycle - start_edge);
    for (int n = 1; n <= next_index; n++)
      if (handle_state[n] != STATE_DONE)
        fail($sformatf("BIST hold wait: handle %08h had not left when STATUS showed the run (%08h)", directed_handle(n),
                       status));
    tap_wait_done(stuck_mask(), "after the run that waited for a hold entry");
  endtask

  // MBIST_STAT captured while the core clears done and fail
  // The core clears done and fail together, so a capture without done must show no fail bit.
  task automatic check_stat_capture(input logic [11:0] seen, input logic [9:0] result, input bit running_allowed,
                                    input string when);
    checked_tap++;
    if (debug)
      $display("MBIST_STAT capture %03h %s", seen, when);
    if (seen[10] && (seen[9:0] != result || seen[11]))
      fail($sformatf("MBIST_STAT captured done with fail bits %03h and running %b %s, the run ended with fail bits %03h",
                     seen[9:0], seen[11], when, result));
    else if (!seen[10] && seen[9:0] != 10'd0)
      fail($sformatf("MBIST_STAT captured fail bits %03h without done %s, the core clears them with done",
                     seen[9:0], when));
    else if (!seen[10] && seen[11] && !running_allowed)
      fail($sformatf("MBIST_STAT captured running %s", when));
  endtask

  // One capture of MBIST_STAT, which must be selected, from Run-Test/Idle or Update-DR to Update-DR.
  // With reset_core the core reset falls just after the first edge, so that the core clears done and
  // fail between the two TCK edges before the capture.
  task automatic tap_stat_capture(input bit reset_core, output logic [11:0] seen);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    if (reset_core)
      fork
        core_reset_pulse(10, 1'b0, -1);
      join_none
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int n = 0; n < 12; n++) begin
      tap_step(n == 11, 1'b0, bit_out);
      seen[n] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
  endtask

  task automatic bist_capture();
    logic [9:0]  result;
    logic [11:0] seen;
    logic        bit_out;
    longint      start_edge;
    bit          cleared;
    bit          running_seen;
    int          captures;

    result = stuck_mask();
    if (result == '0)
      fail("bist_capture needs +stuck_macro naming one macro");
    fork
      wait_open();
      tap_start_low();
    join
    tap_arm_start(MASK_ALL);
    tap_release_start(start_edge);
    tap_wait_done(result, "of the first run");

    // A new rise of START, captured until the next run is done. Selecting MBIST_STAT again takes
    // ten TCK edges, longer than the TAP needs to see done fall, so even the first capture must
    // show done low.
    tap_start_low();
    tap_arm_start(MASK_ALL);
    tap_release_start(start_edge);
    tap_instruction(IR_MBIST_STAT);
    cleared = 1'b0;
    running_seen = 1'b0;
    captures = 0;
    do begin
      tap_stat_capture(1'b0, seen);
      check_stat_capture(seen, result, 1'b1, "after a new rise of START");
      if (!cleared && seen[10])
        fail("MBIST_STAT still shows the last run's done after a new rise of START");
      if (!seen[10])
        cleared = 1'b1;
      if (seen[11])
        running_seen = 1'b1;
      if (++captures > 100) begin
        fail("MBIST_STAT shows no done after a new rise of START");
        break;
      end
    end while (!(cleared && seen[10]));
    if (!running_seen)
      fail("MBIST_STAT never showed running after a new rise of START");

    // core reset alone, captured on both sides of the clear
    for (int n = 0; n < 6; n++) begin
      tap_stat_capture(n == 2, seen);
      check_stat_capture(seen, result, 1'b0, n < 2 ? "before a core reset" : "across a core reset");
      if (n < 2 && !seen[10])
        fail("MBIST_STAT lost done before the core reset");
      if (n == 5 && seen[10])
        fail("MBIST_STAT still shows done after a core reset");
    end
    tap_step(1'b0, 1'b0, bit_out);
    wait_open();
  endtask

  // Core reset just after a run ends
  // D is the first core cycle in which a STATUS read returns done. The core reset and the TAP's exit
  // from Run-Test/Idle are both placed from D. Most runs put the reset within three TCK periods of D,
  // while the TAP is still taking done and the fail bits, and the rest go on to about eight, so that
  // a TAP that needs longer to show done is also captured with done before the reset.
  // Every capture comes at least three TCK periods after D, so none may show running.
  localparam int RESET_CLOSE_RUNS = 42;
  localparam int RESET_CLOSE_MAX = 72;
  localparam int RESET_LATE_RUNS = 14;
  localparam int RESET_LATE_STEP = 9;
  localparam int RESET_IDLE_STEPS = 7;

  task automatic bist_reset_capture();
    logic [9:0]  result;
    logic [11:0] seen;
    logic [11:0] settled;
    logic [31:0] status;
    logic        bit_out;
    longint      start_edge;
    longint      done_cycle;
    longint      capture_cycle;
    longint      reset_offset;
    longint      offset_low;
    longint      offset_high;
    int          offset;
    int          idle;
    int          shown_done;
    int          shown_clear;
    int          shown_other;
    string       when;

    result = stuck_mask();
    if (result == '0)
      fail("bist_reset_capture needs +stuck_macro naming one macro");
    offset_low = 0;
    offset_high = 0;
    shown_done = 0;
    shown_clear = 0;
    shown_other = 0;

    for (int run = 0; run < RESET_CLOSE_RUNS + RESET_LATE_RUNS; run++) begin
      if (run < RESET_CLOSE_RUNS)
        offset = run * RESET_CLOSE_MAX / (RESET_CLOSE_RUNS - 1);
      else
        offset = RESET_CLOSE_MAX + (run - RESET_CLOSE_RUNS + 1) * RESET_LATE_STEP;
      idle = run % RESET_IDLE_STEPS;

      // START 0 during the sweep, then START 1
      fork
        wait_open();
        tap_start_low();
      join
      tap_arm_start(MASK_ALL);
      tap_release_start(start_edge);
      tap_instruction(IR_MBIST_STAT);

      // STATUS polled back to back while the TAP waits in Run-Test/Idle
      done_cycle = -1;
      fork
        begin
          do
            read_status(status);
          while (!status[2] && cycle < start_edge + RUN_LIMIT);
          if (!status[2])
            fail($sformatf("BIST reset capture run %0d: STATUS shows no done %0d cycles after S (%08h)", run,
                           RUN_LIMIT, status));
          done_cycle = cycle;
          while (cycle < done_cycle + longint'(offset))
            @(core_after);
          core_reset_pulse(3, 1'b0, -1);
        end
        begin
          while (done_cycle < 0)
            tap_step(1'b0, 1'b0, bit_out);
          tap_idle(idle);
          tap_step(1'b1, 1'b0, bit_out);
          tap_step(1'b0, 1'b0, bit_out);
          tap_step(1'b0, 1'b0, bit_out);
          capture_cycle = cycle;
          for (int n = 0; n < 12; n++) begin
            tap_step(n == 11, 1'b0, bit_out);
            seen[n] = bit_out;
          end
          tap_step(1'b1, 1'b0, bit_out);
          tap_stat_capture(1'b0, settled);
          tap_step(1'b0, 1'b0, bit_out);
        end
      join

      // legal states only
      reset_offset = core_reset_fall - done_cycle;
      when = $sformatf("in run %0d, core reset at D+%0d, captured at D+%0d, %0d idle TCK periods after D", run,
                       reset_offset, capture_cycle - done_cycle, idle);
      if (debug)
        $display("BIST reset capture: MBIST_STAT %03h %s", seen, when);
      check_stat_capture(seen, result, 1'b0, when);
      if (seen[10] && !seen[11] && seen[9:0] == result)
        shown_done++;
      else if (seen == 12'h000)
        shown_clear++;
      else
        shown_other++;
      check_stat_capture(settled, result, 1'b0, {"16 TCK periods later, ", when});
      if (settled[10])
        fail($sformatf("MBIST_STAT still shows done 16 TCK periods after the capture %s", when));
      if (run == 0 || reset_offset < offset_low)
        offset_low = reset_offset;
      if (run == 0 || reset_offset > offset_high)
        offset_high = reset_offset;
    end
    wait_open();

    $display("BIST reset capture: %0d runs, core reset at D+%0d to D+%0d, 0 to %0d idle TCK periods after D: %0d done with fail bits %03h, %0d clear, %0d other",
             RESET_CLOSE_RUNS + RESET_LATE_RUNS, offset_low, offset_high, RESET_IDLE_STEPS - 1, shown_done, result,
             shown_clear, shown_other);
  endtask

  task automatic run_directed();
    case (test_name)
      "bist_race": bist_race();
      "bist_hold_wait": bist_hold_wait();
      "bist_reset_capture": bist_reset_capture();
      default: bist_capture();
    endcase
`ifdef BENCH_WHITEBOX
    walker_report();
`endif
  endtask

  // Per-run state
  // A plusarg such as +test=latency,flood runs several tests in turn. Every domain is reset between
  // them and the bench forgets all that it learned, so each test starts as from power-up.
  string  tests [$];
  longint test_start = 0;

  function automatic void split_tests(input string list);
    int first;
    first = 0;
    for (int n = 0; n <= list.len(); n++) begin
      if (n == list.len() || list[n] == ",") begin
        if (n > first)
          tests.push_back(list.substr(first, n - 1));
        first = n + 1;
      end
    end
  endfunction

  task automatic forget_run();
    foreach (handle_state[n]) begin
      handle_state[n] = STATE_IDLE;
      pushed[n] = 1'b0;
      request_seen[n] = 1'b0;
      request_lost[n] = 1'b0;
      auto_answered[n] = 1'b0;
      expected[n] = '0;
    end
    foreach (generation_known[n])
      generation_known[n] = 1'b0;
    foreach (steps[n])
      steps[n] = {OP_UNREAD, 504'd0};
    either_choice.delete();
    order_last.delete();
    auto_list.delete();
    verdict_accepts.delete();
    ignore_outputs = 1'b0;
    finished = 1'b0;
    ready_egress = 256;
    ready_free = 256;
    ready_request = 256;
    backpressure_until = 0;
    verdicts_pushed = 0;
    verdicts_accepted = 0;

    first_accept = -1;
    last_accept = -1;
    fragments_accepted = 0;
    latency_max = -1;
    latency_samples = 0;
    evictions_read = '0;
    stall_ready = 0;
    stall_offer = 0;
    verdict_wait = 0;
    offer_unbroken = 1'b0;
    loaded_cycles = 0;
    loaded_fragments = 0;
    known_egress = 0;
    known_free = 0;
    known_egress_max = -1;
    known_free_max = -1;

    checked_egress = 0;
    checked_free = 0;
    checked_requests = 0;
    checked_order = 0;
    checked_reads = 0;
    checked_tap = 0;
    sweeps_done = 0;
    next_index = 0;
  endtask

  task automatic load_run();
    string stimulus_path;
    string expected_path;
    stimulus_path = {"tests/cases/", test_name, ".stim.hex"};
    expected_path = {"tests/cases/", test_name, ".expect.hex"};
    $readmemh(stimulus_path, steps);
    $readmemh(expected_path, expected);
  endtask

  // resets: ctrl and TAP first, so the core loads the reset secret on its release
  task automatic power_up();
    repeat (12) @(ctrl_sample);
    ctrl_rst_n <= #DRIVE 1'b1;
    trst_n = 1'b1;
    repeat (4) @(ctrl_sample);
    @(core_after);
    core_rst_n <= #DRIVE 1'b1;
    core_reset_release = cycle;
    core_reset_released = 1'b1;
  endtask

  // the ctrl reset ends about 20 core cycles before the core reset, as at power-up
  task automatic restart();
    fork
      core_reset_pulse(40, 1'b0, -1);
      ctrl_reset_pulse(6, 1'b0);
      begin
        #7.3;
        trst_n = 1'b0;
        #30.0;
        trst_n = 1'b1;
        tap_idle_known = 1'b0;
      end
    join
  endtask

  // power-up and the run
  initial begin
    string test_list;
    debug = $test$plusargs("debug");
`ifdef BENCH_FAULT
    if ($test$plusargs("fault=latency"))
      latency_limit = 5;
`ifdef BENCH_WHITEBOX
    if ($test$plusargs("fault=visit_bound"))
      visit_limit = 128;
`endif
`endif
    if (!$value$plusargs("test=%s", test_list)) begin
      $display("BENCH FAIL no +test");
      $finish;
    end
    split_tests(test_list);
    if (tests.size() == 0) begin
      $display("BENCH FAIL no test in +test=%s", test_list);
      $finish;
    end

    foreach (tests[n]) begin
      test_name = tests[n];
      forget_run();
      if (!directed_test(test_name))
        load_run();
      test_start = cycle;
      if (n == 0)
        power_up();
      else
        restart();
`ifdef BENCH_WHITEBOX
      walker_forget();
`endif
      if (directed_test(test_name))
        run_directed();
      else
        run_steps();
      finished = 1'b1;
      $display("checked: %0d fragments, %0d egress, %0d freed, %0d requests, %0d in order, %0d verdicts, %0d register reads, %0d TAP reads, %0d sweeps, %0d core cycles",
               fragments_accepted, checked_egress, checked_free, checked_requests, checked_order, verdicts_accepted,
               checked_reads, checked_tap, sweeps_done, cycle - test_start);
      if (aborted)
        wait (1'b0);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
