{
  "top": "vru",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/csr_axi.sv",
    "rtl/frag_ingress.sv",
    "rtl/key_hash.sv",
    "rtl/slot_sched.sv",
    "rtl/coverage_merge.sv",
    "rtl/ctx_pipe.sv",
    "rtl/hold_queue.sv",
    "rtl/policy_queue.sv",
    "rtl/verdict_merge.sv",
    "rtl/egress_arb.sv",
    "rtl/age_walker.sv",
    "rtl/vru.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "ctrl_clk", "period_ns": 1.667, "target_ns": 1.667},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctrl_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vru_tb",
    "files": ["tb/vru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,flood,hammer,flood_hammer,pause_stream,stale_tick,stale_hammer",
      "+test=bist_all",
      "+test=bist_stuck,bist_capture,bist_reset_capture +stuck_macro=u_state_1",
      "+test=resets",
      "+test=verdicts",
      "+test=backpressure",
      "+test=pool",
      "+test=secret",
      "+test=bist_traffic,bist_race,bist_hold_wait",
      "+test=coverage_rules",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vru_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["sdc/vru_func.sdc"]},
  "goal": {"figure": "bench_slot_cycles", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
