{
  "top": "vru",
  "files": [
    "build/walker_slot/src/rtl/sync_2ff.sv",
    "build/walker_slot/src/rtl/reset_sync.sv",
    "build/walker_slot/src/rtl/clock_gate.sv",
    "build/walker_slot/src/rtl/sram_256x256.sv",
    "build/walker_slot/src/rtl/sram_256x128.sv",
    "build/walker_slot/src/rtl/sram_256x64.sv",
    "build/walker_slot/src/rtl/mbist_collar.sv",
    "build/walker_slot/src/rtl/mbist_ctrl.sv",
    "build/walker_slot/src/rtl/jtag_tap.sv",
    "build/walker_slot/src/rtl/csr_axi.sv",
    "build/walker_slot/src/rtl/frag_ingress.sv",
    "build/walker_slot/src/rtl/key_hash.sv",
    "build/walker_slot/src/rtl/slot_sched.sv",
    "build/walker_slot/src/rtl/coverage_merge.sv",
    "build/walker_slot/src/rtl/ctx_pipe.sv",
    "build/walker_slot/src/rtl/hold_queue.sv",
    "build/walker_slot/src/rtl/policy_queue.sv",
    "build/walker_slot/src/rtl/verdict_merge.sv",
    "build/walker_slot/src/rtl/egress_arb.sv",
    "build/walker_slot/src/rtl/age_walker.sv",
    "build/walker_slot/src/rtl/vru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vru_tb",
    "files": [
      "build/walker_slot/src/tb/vru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,flood,hammer,flood_hammer,pause_stream,stale_tick,stale_hammer",
      "+test=bist_all",
      "+test=bist_stuck +stuck_macro=u_state_1",
      "+test=resets",
      "+test=verdicts",
      "+test=backpressure",
      "+test=pool",
      "+test=secret",
      "+test=bist_traffic",
      "+test=coverage_rules",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vru_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/vru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}