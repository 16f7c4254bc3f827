{
  "top": "ackagg",
  "files": [
    "build/hot/src/rtl/ackagg.v",
    "build/hot/src/rtl/ackagg_age_counter.v",
    "build/hot/src/rtl/ackagg_axi_slave.v",
    "build/hot/src/rtl/ackagg_bank.v",
    "build/hot/src/rtl/ackagg_bank_advance.v",
    "build/hot/src/rtl/ackagg_bank_arbiter.v",
    "build/hot/src/rtl/ackagg_bank_merge.v",
    "build/hot/src/rtl/ackagg_clock_gate.v",
    "build/hot/src/rtl/ackagg_cmd_slot.v",
    "build/hot/src/rtl/ackagg_coalescer.v",
    "build/hot/src/rtl/ackagg_control.v",
    "build/hot/src/rtl/ackagg_core_control.v",
    "build/hot/src/rtl/ackagg_east_buffer.v",
    "build/hot/src/rtl/ackagg_egress_link.v",
    "build/hot/src/rtl/ackagg_event_counter.v",
    "build/hot/src/rtl/ackagg_hot_link.v",
    "build/hot/src/rtl/ackagg_ingress.v",
    "build/hot/src/rtl/ackagg_ingress_queue.v",
    "build/hot/src/rtl/ackagg_link_arbiter.v",
    "build/hot/src/rtl/ackagg_pass_over.v",
    "build/hot/src/rtl/ackagg_pt_station.v",
    "build/hot/src/rtl/ackagg_reset_tree.v",
    "build/hot/src/rtl/ackagg_round_robin_pick.v",
    "build/hot/src/rtl/ackagg_sram_128x64.v",
    "build/hot/src/rtl/ackagg_station.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ackagg_tb",
    "files": [
      "build/hot/src/tb/ackagg_model.sv",
      "build/hot/src/tb/ackagg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=passthrough",
      "+test=hazard",
      "+test=coalesce",
      "+test=window",
      "+test=expiry",
      "+test=backpressure",
      "+test=starvation",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/hot/src/tb/ackagg_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/hot_link.mk",
    "sdc": [
      "constraints/ackagg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
