// Virtual fragment reassembly unit. Fragments are looked up by key in a two-way context table,
// held until the datagram's verdict is known and then forwarded or freed as descriptors. A slot
// of two core cycles serves one fragment, verdict or eviction.
module vru #(
  parameter int POLICY_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         ctrl_clk,
  input  logic         core_rst_n,
  input  logic         ctrl_rst_n,
  // parser
  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [383:0] frag_data,
  // ACL engine
  output logic         acl_req_valid,
  input  logic         acl_req_ready,
  output logic [383:0] acl_req_data,
  input  logic         acl_vd_valid,
  output logic         acl_vd_ready,
  input  logic [31:0]  acl_vd_data,
  // egress queues and buffer manager
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [127:0] egr_data,
  output logic         free_valid,
  input  logic         free_ready,
  output logic [31:0]  free_handle,
  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in layout
  assign scan_out = 16'd0;

  // Resets
  logic core_rst_sync_n;
  logic ctrl_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_ctrl_reset (
    .clk       (ctrl_clk),
    .rst_n_in  (ctrl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ctrl_rst_sync_n)
  );

  // Registers
  logic [4:0]   epoch_shift;
  logic [4:0]   age_limit;
  logic [9:0]   hold_reserve;
  logic [319:0] hash_secret;
  logic [31:0]  status;
  logic [31:0]  cnt_fragments;
  logic [31:0]  cnt_requests;
  logic [31:0]  cnt_verdicts;
  logic [31:0]  cnt_discards;
  logic [31:0]  cnt_drops;
  logic [31:0]  cnt_evictions;
  logic [31:0]  cnt_no_context;

  csr_axi u_csr (
    .clk            (ctrl_clk),
    .rst_n          (ctrl_rst_sync_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .epoch_shift    (epoch_shift),
    .age_limit      (age_limit),
    .hold_reserve   (hold_reserve),
    .hash_secret    (hash_secret),
    .status         (status),
    .cnt_fragments  (cnt_fragments),
    .cnt_requests   (cnt_requests),
    .cnt_verdicts   (cnt_verdicts),
    .cnt_discards   (cnt_discards),
    .cnt_drops      (cnt_drops),
    .cnt_evictions  (cnt_evictions),
    .cnt_no_context (cnt_no_context)
  );

  // TAP and memory BIST
  logic [9:0] mbist_mask;
  logic       mbist_start;
  logic [9:0] mbist_fail;
  logic       mbist_done;
  logic       mbist_running;
  logic       quiet;
  logic       close_inputs;
  logic       bist_sel;
  logic [9:0] macro_sel;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_compare;
  logic       bist_expect;
  logic       bist_clear;
  logic [9:0] collar_fail;

  jtag_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_mask    (mbist_mask),
    .mbist_start   (mbist_start),
    .mbist_fail    (mbist_fail),
    .mbist_done    (mbist_done),
    .mbist_running (mbist_running)
  );

  mbist_ctrl u_mbist (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .start        (mbist_start),
    .mask         (mbist_mask),
    .quiet        (quiet),
    .close_inputs (close_inputs),
    .bist_sel     (bist_sel),
    .macro_sel    (macro_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .collar_fail  (collar_fail),
    .fail         (mbist_fail),
    .done         (mbist_done),
    .running      (mbist_running)
  );

  // Once a run has started the core takes no more slots, and until the next core reset every
  // verdict is discarded, because the run has overwritten the generations.
  logic bist_started;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      bist_started <= 1'b0;
    end else if (bist_sel) begin
      bist_started <= 1'b1;
    end
  end

  // Fragment ingress and hash
  logic         phase;
  logic         sched_open;
  logic         inputs_open;
  logic         frag_pop;
  logic         frag_accepted;
  logic         head_valid;
  logic [296:0] head_key;
  logic [31:0]  head_handle;
  logic [13:0]  head_length;
  logic [13:0]  head_start;
  logic [14:0]  head_end;
  logic [8:0]   head_granule_first;
  logic [9:0]   head_granule_last;
  logic [11:0]  head_units;
  logic         head_first;
  logic         head_last;
  logic         head_malformed;
  logic         head_too_long;
  logic [7:0][3:0] head_set_parts;
  logic         secret_load;

  // A BIST request closes the fragment port at once. The verdict port and the age walk stay open
  // while the fragment port's register holds a fragment or may still take one, because only a
  // verdict or an eviction can give that fragment the hold entries that it may be waiting for.
  logic         drain_open;

  assign inputs_open = sched_open && !close_inputs;
  assign drain_open = sched_open && (!close_inputs || head_valid || frag_ready);

  frag_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .open               (inputs_open),
    .phase              (phase),
    .frag_valid         (frag_valid),
    .frag_ready         (frag_ready),
    .frag_data          (frag_data),
    .pop                (frag_pop),
    .head_valid         (head_valid),
    .head_key           (head_key),
    .head_handle        (head_handle),
    .head_length        (head_length),
    .head_start         (head_start),
    .head_end           (head_end),
    .head_granule_first (head_granule_first),
    .head_granule_last  (head_granule_last),
    .head_units         (head_units),
    .head_first         (head_first),
    .head_last          (head_last),
    .head_malformed     (head_malformed),
    .head_too_long      (head_too_long),
    .accepted           (frag_accepted)
  );

  key_hash u_hash (
    .clk         (core_clk),
    .load        (secret_load),
    .test_enable (scan_en),
    .secret      (hash_secret),
    .key         (head_key),
    .set_parts   (head_set_parts)
  );

  // Verdicts
  logic        verdict_valid;
  logic [12:0] verdict_tag;
  logic        verdict_permit;
  logic [7:0]  verdict_action;
  logic        verdict_pop;
  logic        verdict_discarded;
  logic        verdict_empty;

  verdict_merge u_verdict (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .open         (drain_open),
    .discard_all  (bist_started),
    .acl_vd_valid (acl_vd_valid),
    .acl_vd_ready (acl_vd_ready),
    .acl_vd_data  (acl_vd_data),
    .pop          (verdict_pop),
    .head_valid   (verdict_valid),
    .head_tag     (verdict_tag),
    .head_permit  (verdict_permit),
    .head_action  (verdict_action),
    .discarded    (verdict_discarded),
    .empty        (verdict_empty)
  );

  // Aging
  logic [4:0]      epoch;
  logic [31:0]     fresh_next;
  logic [1:0]      walk_req;
  logic [1:0][7:0] walk_addr;
  logic [1:0]      walk_gnt;
  logic            evict_valid;
  logic            evict_way;
  logic [7:0]      evict_set;
  logic            evict_pop;
  logic            walker_empty;
  logic            walk_slot_req;
  logic [1:0][63:0] state_rdata;
  logic [1:0]        state_we;
  logic [1:0][7:0]   state_addr;
  logic [1:0][63:0]  state_wdata;

  age_walker u_walker (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .enable      (drain_open),
    .epoch_shift (epoch_shift),
    .age_limit   (age_limit),
    .epoch       (epoch),
    .fresh_next  (fresh_next),
    .walk_req    (walk_req),
    .walk_addr   (walk_addr),
    .walk_gnt    (walk_gnt),
    .state_rdata (state_rdata),
    .state_we    (state_we),
    .state_waddr (state_addr),
    .state_wdata (state_wdata),
    .evict_valid (evict_valid),
    .evict_way   (evict_way),
    .evict_set   (evict_set),
    .evict_pop   (evict_pop),
    .walk_slot_req (walk_slot_req),
    .empty       (walker_empty)
  );

  // Scheduler
  // A slot withheld for the walker grants nothing, like a BIST run
  logic       sched_hold;
  logic       policy_ok;
  logic       egress_ok;
  logic       free_ok;
  logic       hold_ok0;
  logic       hold_ok1;
  logic       job_ok;
  logic       frag_take;
  logic       policy_take;
  logic       job_take;
  logic       pipe_busy;
  logic       a_valid;
  logic [1:0] a_kind;
  logic [7:0] a_set;
  logic       a_way;
  logic [3:0] a_gen;
  logic       a_permit;
  logic [7:0] a_action;

  assign sched_hold = bist_started || walk_slot_req;

  slot_sched u_sched (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .hold           (sched_hold),
    .frag_valid     (head_valid),
    .frag_first     (head_first),
    .frag_set_parts (head_set_parts),
    .frag_pop       (frag_pop),
    .verdict_valid  (verdict_valid),
    .verdict_tag    (verdict_tag),
    .verdict_permit (verdict_permit),
    .verdict_action (verdict_action),
    .verdict_pop    (verdict_pop),
    .evict_valid    (evict_valid),
    .evict_way      (evict_way),
    .evict_set      (evict_set),
    .evict_pop      (evict_pop),
    .policy_ok      (policy_ok),
    .egress_ok      (egress_ok),
    .free_ok        (free_ok),
    .hold_ok0       (hold_ok0),
    .hold_ok1       (hold_ok1),
    .job_ok         (job_ok),
    .frag_take      (frag_take),
    .policy_take    (policy_take),
    .job_take       (job_take),
    .pipe_busy      (pipe_busy),
    .phase          (phase),
    .open           (sched_open),
    .secret_load    (secret_load),
    .a_valid        (a_valid),
    .a_kind         (a_kind),
    .a_set          (a_set),
    .a_way          (a_way),
    .a_gen          (a_gen),
    .a_permit       (a_permit),
    .a_action       (a_action)
  );

  // Context pipeline
  logic [7:0]        pool_spare0;
  logic [7:0]        pool_spare1;
  logic              first_bank;
  logic              pool_low;
  logic [9:0]        free_count;
  logic [7:0]        lookup_addr;
  logic [1:0]        key_hi_ce;
  logic [1:0]        key_hi_we;
  logic [255:0]      key_hi_wdata;
  logic [1:0][255:0] key_hi_rdata;
  logic [1:0]        key_lo_ce;
  logic [1:0]        key_lo_we;
  logic [1:0][63:0]  key_lo_wdata;
  logic [1:0][63:0]  key_lo_rdata;
  logic [1:0]        state_ce;
  logic [1:0]        bitmap_ce;
  logic [1:0]        bitmap_we;
  logic [1:0][127:0] bitmap_wdata;
  logic [1:0][127:0] bitmap_rdata;
  logic              w_frag;
  logic              w_first;
  logic              w_job_slot;
  logic              fwd_valid;
  logic [83:0]       fwd_data;
  logic              rel_valid;
  logic [31:0]       rel_handle;
  logic              req_valid;
  logic [355:0]      req_data;
  logic              app_valid;
  logic [8:0]        app_index;
  logic [63:0]       app_word;
  logic              alloc0;
  logic [7:0]        alloc0_index;
  logic              alloc1;
  logic [7:0]        alloc1_index;
  logic              job_valid;
  logic [8:0]        job_head;
  logic [3:0]        job_count;
  logic              job_to_egress;
  logic [7:0]        job_action;
  logic [12:0]       job_tag;
  logic              job_ipv6;
  logic [13:0]       job_total;
  logic              event_verdict;
  logic              event_discard;
  logic              event_drop;
  logic              event_evict;
  logic              event_no_context;

  ctx_pipe u_ctx (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .phase              (phase),
    .a_valid            (a_valid),
    .a_kind             (a_kind),
    .a_set              (a_set),
    .a_way              (a_way),
    .a_gen              (a_gen),
    .a_permit           (a_permit),
    .a_action           (a_action),
    .frag_pop           (frag_pop),
    .frag_key           (head_key),
    .frag_handle        (head_handle),
    .frag_length        (head_length),
    .frag_start         (head_start),
    .frag_end           (head_end),
    .frag_granule_first (head_granule_first),
    .frag_granule_last  (head_granule_last),
    .frag_units         (head_units),
    .frag_first         (head_first),
    .frag_last          (head_last),
    .frag_malformed     (head_malformed),
    .frag_too_long      (head_too_long),
    .epoch              (epoch),
    .fresh_next         (fresh_next),
    .pool_low           (pool_low),
    .spare0             (pool_spare0),
    .spare1             (pool_spare1),
    .first_bank         (first_bank),
    .walk_req           (walk_req),
    .walk_addr          (walk_addr),
    .walk_gnt           (walk_gnt),
    .lookup_addr        (lookup_addr),
    .key_hi_ce          (key_hi_ce),
    .key_hi_we          (key_hi_we),
    .key_hi_wdata       (key_hi_wdata),
    .key_hi_rdata       (key_hi_rdata),
    .key_lo_ce          (key_lo_ce),
    .key_lo_we          (key_lo_we),
    .key_lo_wdata       (key_lo_wdata),
    .key_lo_rdata       (key_lo_rdata),
    .state_ce           (state_ce),
    .state_we           (state_we),
    .state_addr         (state_addr),
    .state_wdata        (state_wdata),
    .state_rdata        (state_rdata),
    .bitmap_ce          (bitmap_ce),
    .bitmap_we          (bitmap_we),
    .bitmap_wdata       (bitmap_wdata),
    .bitmap_rdata       (bitmap_rdata),
    .pipe_busy          (pipe_busy),
    .w_frag             (w_frag),
    .w_first            (w_first),
    .w_job_slot         (w_job_slot),
    .fwd_valid          (fwd_valid),
    .fwd_data           (fwd_data),
    .rel_valid          (rel_valid),
    .rel_handle         (rel_handle),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .app_valid          (app_valid),
    .app_index          (app_index),
    .app_word           (app_word),
    .alloc0             (alloc0),
    .alloc0_index       (alloc0_index),
    .alloc1             (alloc1),
    .alloc1_index       (alloc1_index),
    .job_valid          (job_valid),
    .job_head           (job_head),
    .job_count          (job_count),
    .job_to_egress      (job_to_egress),
    .job_action         (job_action),
    .job_tag            (job_tag),
    .job_ipv6           (job_ipv6),
    .job_total          (job_total),
    .cnt_verdict        (event_verdict),
    .cnt_discard        (event_discard),
    .cnt_drop           (event_drop),
    .cnt_evict          (event_evict),
    .cnt_no_context     (event_no_context)
  );

  // Hold queue
  logic             drain_egr_valid;
  logic [83:0]      drain_egr_data;
  logic             drain_free_valid;
  logic [31:0]      drain_free_handle;
  logic             drain_egr_ok;
  logic             drain_free_ok;
  logic             drain_egr_take;
  logic             drain_free_take;
  logic [1:0]       hold_ce;
  logic [1:0]       hold_we;
  logic [1:0][7:0]  hold_addr;
  logic [1:0][63:0] hold_wdata;
  logic [1:0][63:0] hold_rdata;
  logic             hold_idle;

  hold_queue u_hold (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .hold_reserve      (hold_reserve),
    .frag_take         (frag_take),
    .hold_ok0          (hold_ok0),
    .hold_ok1          (hold_ok1),
    .job_take          (job_take),
    .job_ok            (job_ok),
    .w_frag            (w_frag),
    .w_job_slot        (w_job_slot),
    .app_valid         (app_valid),
    .app_index         (app_index),
    .app_word          (app_word),
    .alloc0            (alloc0),
    .alloc0_index      (alloc0_index),
    .alloc1            (alloc1),
    .alloc1_index      (alloc1_index),
    .job_valid         (job_valid),
    .job_head          (job_head),
    .job_count         (job_count),
    .job_to_egress     (job_to_egress),
    .job_action        (job_action),
    .job_tag           (job_tag),
    .job_ipv6          (job_ipv6),
    .job_total         (job_total),
    .spare0            (pool_spare0),
    .spare1            (pool_spare1),
    .first_bank        (first_bank),
    .pool_low          (pool_low),
    .free_count        (free_count),
    .drain_egr_valid   (drain_egr_valid),
    .drain_egr_data    (drain_egr_data),
    .drain_free_valid  (drain_free_valid),
    .drain_free_handle (drain_free_handle),
    .drain_egr_ok      (drain_egr_ok),
    .drain_free_ok     (drain_free_ok),
    .drain_egr_take    (drain_egr_take),
    .drain_free_take   (drain_free_take),
    .hold_ce           (hold_ce),
    .hold_we           (hold_we),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .hold_rdata        (hold_rdata),
    .idle              (hold_idle)
  );

  // Policy requests
  logic policy_sent;
  logic policy_empty;

  policy_queue #(
    .DEPTH (POLICY_DEPTH)
  ) u_policy (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .take          (policy_take),
    .ok            (policy_ok),
    .w_first       (w_first),
    .push          (req_valid),
    .push_data     (req_data),
    .acl_req_valid (acl_req_valid),
    .acl_req_ready (acl_req_ready),
    .acl_req_data  (acl_req_data),
    .sent          (policy_sent),
    .empty         (policy_empty)
  );

  // Egress and freed handles
  logic egress_empty;

  egress_arb u_egress (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .frag_take         (frag_take),
    .egress_ok         (egress_ok),
    .free_ok           (free_ok),
    .w_frag            (w_frag),
    .fwd_valid         (fwd_valid),
    .fwd_data          (fwd_data),
    .rel_valid         (rel_valid),
    .rel_handle        (rel_handle),
    .drain_egr_valid   (drain_egr_valid),
    .drain_egr_data    (drain_egr_data),
    .drain_free_valid  (drain_free_valid),
    .drain_free_handle (drain_free_handle),
    .drain_egr_ok      (drain_egr_ok),
    .drain_free_ok     (drain_free_ok),
    .drain_egr_take    (drain_egr_take),
    .drain_free_take   (drain_free_take),
    .egr_valid         (egr_valid),
    .egr_ready         (egr_ready),
    .egr_data          (egr_data),
    .free_valid        (free_valid),
    .free_ready        (free_ready),
    .free_handle       (free_handle),
    .empty             (egress_empty)
  );

  // Quiet for memory BIST
  // Quiet is computed only once the request has closed both ports: close_inputs is high and both
  // ready flops are low, so no transfer can be taken after the run starts. Once a run has started,
  // the verdict port stays ready and discards every verdict, so its ready is not looked at.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= close_inputs && !frag_ready && (!acl_vd_ready || bist_started)
               && sched_open && !head_valid && verdict_empty && walker_empty && !a_valid && !pipe_busy
               && hold_idle && policy_empty && egress_empty;
    end
  end

  // Status and counters
  assign status = {6'd0, free_count, 13'd0, mbist_done, mbist_running, inputs_open};

  // Port handshakes are registered before they are counted, so that no port input reaches a
  // counter's carry chain in the same cycle.
  logic count_fragment;
  logic count_request;
  logic count_port_discard;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      count_fragment <= 1'b0;
      count_request <= 1'b0;
      count_port_discard <= 1'b0;
    end else begin
      count_fragment <= frag_accepted;
      count_request <= policy_sent;
      count_port_discard <= verdict_discarded;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      cnt_fragments <= '0;
      cnt_requests <= '0;
      cnt_verdicts <= '0;
      cnt_discards <= '0;
      cnt_drops <= '0;
      cnt_evictions <= '0;
      cnt_no_context <= '0;
    end else begin
      cnt_fragments <= cnt_fragments + 32'(count_fragment);
      cnt_requests <= cnt_requests + 32'(count_request);
      cnt_verdicts <= cnt_verdicts + 32'(event_verdict);
      cnt_discards <= cnt_discards + 32'(event_discard) + 32'(count_port_discard);
      cnt_drops <= cnt_drops + 32'(event_drop);
      cnt_evictions <= cnt_evictions + 32'(event_evict);
      cnt_no_context <= cnt_no_context + 32'(event_no_context);
    end
  end

  // Lookup macros behind their BIST collars
  // Bit order of the BIST mask and fail vectors: key_hi 0/1, key_lo 0/1, state 0/1, bitmap 0/1,
  // hold 0/1.
  logic [1:0]        key_hi_mem_ce;
  logic [1:0]        key_hi_mem_we;
  logic [1:0][7:0]   key_hi_mem_addr;
  logic [1:0][255:0] key_hi_mem_wdata;
  logic [1:0]        key_lo_mem_ce;
  logic [1:0]        key_lo_mem_we;
  logic [1:0][7:0]   key_lo_mem_addr;
  logic [1:0][63:0]  key_lo_mem_wdata;
  logic [1:0]        state_mem_ce;
  logic [1:0]        state_mem_we;
  logic [1:0][7:0]   state_mem_addr;
  logic [1:0][63:0]  state_mem_wdata;
  logic [1:0]        bitmap_mem_ce;
  logic [1:0]        bitmap_mem_we;
  logic [1:0][7:0]   bitmap_mem_addr;
  logic [1:0][127:0] bitmap_mem_wdata;
  logic [1:0]        hold_mem_ce;
  logic [1:0]        hold_mem_we;
  logic [1:0][7:0]   hold_mem_addr;
  logic [1:0][63:0]  hold_mem_wdata;

  for (genvar w = 0; w < 2; w++) begin : g_way
    mbist_collar #(
      .WIDTH (256)
    ) u_key_hi_collar (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .bist_sel     (macro_sel[w]),
      .func_ce      (key_hi_ce[w]),
      .func_we      (key_hi_we[w]),
      .func_addr    (lookup_addr),
      .func_wdata   (key_hi_wdata),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .mem_ce       (key_hi_mem_ce[w]),
      .mem_we       (key_hi_mem_we[w]),
      .mem_addr     (key_hi_mem_addr[w]),
      .mem_wdata    (key_hi_mem_wdata[w]),
      .mem_rdata    (key_hi_rdata[w]),
      .fail         (collar_fail[w])
    );

    mbist_collar #(
      .WIDTH (64)
    ) u_key_lo_collar (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .bist_sel     (macro_sel[2 + w]),
      .func_ce      (key_lo_ce[w]),
      .func_we      (key_lo_we[w]),
      .func_addr    (lookup_addr),
      .func_wdata   (key_lo_wdata[w]),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .mem_ce       (key_lo_mem_ce[w]),
      .mem_we       (key_lo_mem_we[w]),
      .mem_addr     (key_lo_mem_addr[w]),
      .mem_wdata    (key_lo_mem_wdata[w]),
      .mem_rdata    (key_lo_rdata[w]),
      .fail         (collar_fail[2 + w])
    );

    mbist_collar #(
      .WIDTH (64)
    ) u_state_collar (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .bist_sel     (macro_sel[4 + w]),
      .func_ce      (state_ce[w]),
      .func_we      (state_we[w]),
      .func_addr    (state_addr[w]),
      .func_wdata   (state_wdata[w]),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .mem_ce       (state_mem_ce[w]),
      .mem_we       (state_mem_we[w]),
      .mem_addr     (state_mem_addr[w]),
      .mem_wdata    (state_mem_wdata[w]),
      .mem_rdata    (state_rdata[w]),
      .fail         (collar_fail[4 + w])
    );

    mbist_collar #(
      .WIDTH (128)
    ) u_bitmap_collar (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .bist_sel     (macro_sel[6 + w]),
      .func_ce      (bitmap_ce[w]),
      .func_we      (bitmap_we[w]),
      .func_addr    (lookup_addr),
      .func_wdata   (bitmap_wdata[w]),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .mem_ce       (bitmap_mem_ce[w]),
      .mem_we       (bitmap_mem_we[w]),
      .mem_addr     (bitmap_mem_addr[w]),
      .mem_wdata    (bitmap_mem_wdata[w]),
      .mem_rdata    (bitmap_rdata[w]),
      .fail         (collar_fail[6 + w])
    );

    mbist_collar #(
      .WIDTH (64)
    ) u_hold_collar (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .bist_sel     (macro_sel[8 + w]),
      .func_ce      (hold_ce[w]),
      .func_we      (hold_we[w]),
      .func_addr    (hold_addr[w]),
      .func_wdata   (hold_wdata[w]),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .mem_ce       (hold_mem_ce[w]),
      .mem_we       (hold_mem_we[w]),
      .mem_addr     (hold_mem_addr[w]),
      .mem_wdata    (hold_mem_wdata[w]),
      .mem_rdata    (hold_rdata[w]),
      .fail         (collar_fail[8 + w])
    );
  end

  // The macro instance names are fixed, so the wrappers stand outside the generate loop.
  sram_256x256 u_key_hi_0 (
    .clk   (core_clk),
    .ce    (key_hi_mem_ce[0]),
    .we    (key_hi_mem_we[0]),
    .addr  (key_hi_mem_addr[0]),
    .wdata (key_hi_mem_wdata[0]),
    .rdata (key_hi_rdata[0])
  );

  sram_256x256 u_key_hi_1 (
    .clk   (core_clk),
    .ce    (key_hi_mem_ce[1]),
    .we    (key_hi_mem_we[1]),
    .addr  (key_hi_mem_addr[1]),
    .wdata (key_hi_mem_wdata[1]),
    .rdata (key_hi_rdata[1])
  );

  sram_256x64 u_key_lo_0 (
    .clk   (core_clk),
    .ce    (key_lo_mem_ce[0]),
    .we    (key_lo_mem_we[0]),
    .addr  (key_lo_mem_addr[0]),
    .wdata (key_lo_mem_wdata[0]),
    .rdata (key_lo_rdata[0])
  );

  sram_256x64 u_key_lo_1 (
    .clk   (core_clk),
    .ce    (key_lo_mem_ce[1]),
    .we    (key_lo_mem_we[1]),
    .addr  (key_lo_mem_addr[1]),
    .wdata (key_lo_mem_wdata[1]),
    .rdata (key_lo_rdata[1])
  );

  sram_256x64 u_state_0 (
    .clk   (core_clk),
    .ce    (state_mem_ce[0]),
    .we    (state_mem_we[0]),
    .addr  (state_mem_addr[0]),
    .wdata (state_mem_wdata[0]),
    .rdata (state_rdata[0])
  );

  sram_256x64 u_state_1 (
    .clk   (core_clk),
    .ce    (state_mem_ce[1]),
    .we    (state_mem_we[1]),
    .addr  (state_mem_addr[1]),
    .wdata (state_mem_wdata[1]),
    .rdata (state_rdata[1])
  );

  sram_256x128 u_bitmap_0 (
    .clk   (core_clk),
    .ce    (bitmap_mem_ce[0]),
    .we    (bitmap_mem_we[0]),
    .addr  (bitmap_mem_addr[0]),
    .wdata (bitmap_mem_wdata[0]),
    .rdata (bitmap_rdata[0])
  );

  sram_256x128 u_bitmap_1 (
    .clk   (core_clk),
    .ce    (bitmap_mem_ce[1]),
    .we    (bitmap_mem_we[1]),
    .addr  (bitmap_mem_addr[1]),
    .wdata (bitmap_mem_wdata[1]),
    .rdata (bitmap_rdata[1])
  );

  sram_256x64 u_hold_0 (
    .clk   (core_clk),
    .ce    (hold_mem_ce[0]),
    .we    (hold_mem_we[0]),
    .addr  (hold_mem_addr[0]),
    .wdata (hold_mem_wdata[0]),
    .rdata (hold_rdata[0])
  );

  sram_256x64 u_hold_1 (
    .clk   (core_clk),
    .ce    (hold_mem_ce[1]),
    .we    (hold_mem_we[1]),
    .addr  (hold_mem_addr[1]),
    .wdata (hold_mem_wdata[1]),
    .rdata (hold_rdata[1])
  );

endmodule
