{
  "top": "tre_engine",
  "files": [
    "rtl/tre_pkg.sv",
    "rtl/tre_ack_in.sv",
    "rtl/tre_calendar.sv",
    "rtl/tre_clock_gate.sv",
    "rtl/tre_cmd.sv",
    "rtl/tre_cwnd_increment.sv",
    "rtl/tre_due_set.sv",
    "rtl/tre_engine.sv",
    "rtl/tre_find_next.sv",
    "rtl/tre_flow_decode.sv",
    "rtl/tre_flow_flags.sv",
    "rtl/tre_grant.sv",
    "rtl/tre_lane.sv",
    "rtl/tre_lane_pop.sv",
    "rtl/tre_mem_128x64.sv",
    "rtl/tre_merge.sv",
    "rtl/tre_pacing.sv",
    "rtl/tre_regs.sv",
    "rtl/tre_reset_sync.sv",
    "rtl/tre_ring_bridge.sv",
    "rtl/tre_ring_node.sv",
    "rtl/tre_rtt_update.sv",
    "rtl/tre_state_banks.sv",
    "rtl/tre_sync.sv",
    "rtl/tre_timebase.sv",
    "rtl/tre_window_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tre_tb",
    "files": [
      "tb/tre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_acks.hex",
      "tests/cases/model_expected.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=spacing",
      "+test=newreno",
      "+test=commands",
      "+test=calendar",
      "+test=timebase",
      "+test=resets",
      "+test=ring",
      "+test=regrant",
      "+test=model",
      "+test=reopen"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tre_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth.mk",
    "sdc": [
      "constraints/tre_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ack_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
