{
  "top": "mda_top",
  "files": [
    "rtl/common/mda_sync.v",
    "rtl/common/mda_clock_gate.v",
    "rtl/macros/fakeregfile_128x64.v",
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/slice/mda_book_ram.v",
    "rtl/slice/mda_queue_ram.v",
    "rtl/slice/mda_lane_input.v",
    "rtl/slice/mda_merge_lane.v",
    "rtl/slice/mda_stage_queue.v",
    "rtl/slice/mda_publish_port.v",
    "rtl/slice/mda_slice_lane.v",
    "rtl/slice/mda_slice.v",
    "rtl/top/mda_relay.v",
    "rtl/top/mda_round_robin.v",
    "rtl/top/mda_held_summary.v",
    "rtl/top/mda_ingress.v",
    "rtl/top/mda_row.v",
    "rtl/top/mda_chain_stage.v",
    "rtl/top/mda_link_arbiter.v",
    "rtl/top/mda_event_counter.v",
    "rtl/top/mda_time_fifo.v",
    "rtl/top/mda_regfile.v",
    "rtl/top/mda_drain_monitor.v",
    "rtl/top/mda_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.86955,
      "target_ns": 0.86955
    },
    {
      "port": "axi_clk",
      "period_ns": 1.7391,
      "target_ns": 1.7391
    },
    {
      "port": "tod_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tod_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mda_tb",
    "files": [
      "model/ref/mda_ref_pkg.sv",
      "tb/mda_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random_stall +seed=2",
      "+test=invalid",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_tod",
      "+test=reset_min",
      "+test=review",
      "+test=drain"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ref/mda_ref_pkg.sv",
  "macros": [
    "mda_slice",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mda_top/setup.tcl",
    "sdc": [
      "constraints/mda_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}