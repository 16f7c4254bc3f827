{
  "top": "ackagg",
  "files": [
    "rtl/ackagg.v",
    "rtl/ackagg_age_counter.v",
    "rtl/ackagg_axi_slave.v",
    "rtl/ackagg_bank.v",
    "rtl/ackagg_bank_advance.v",
    "rtl/ackagg_bank_arbiter.v",
    "rtl/ackagg_bank_merge.v",
    "rtl/ackagg_clock_gate.v",
    "rtl/ackagg_cmd_slot.v",
    "rtl/ackagg_coalescer.v",
    "rtl/ackagg_control.v",
    "rtl/ackagg_core_control.v",
    "rtl/ackagg_east_buffer.v",
    "rtl/ackagg_egress_link.v",
    "rtl/ackagg_event_counter.v",
    "rtl/ackagg_ingress.v",
    "rtl/ackagg_ingress_queue.v",
    "rtl/ackagg_link_arbiter.v",
    "rtl/ackagg_pt_station.v",
    "rtl/ackagg_reset_tree.v",
    "rtl/ackagg_round_robin_pick.v",
    "rtl/ackagg_sram_128x64.v",
    "rtl/ackagg_station.v"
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
      "tb/ackagg_model.sv",
      "tb/ackagg_tb.sv"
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
  "model": "tb/ackagg_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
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
