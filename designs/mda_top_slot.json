{
  "top": "mda_top",
  "files": [
    "build/mda_top_slot/src/rtl/common/mda_sync.v",
    "build/mda_top_slot/src/rtl/common/mda_clock_gate.v",
    "build/mda_top_slot/src/rtl/macros/fakeregfile_128x64.v",
    "build/mda_top_slot/src/rtl/macros/fakeregfile_64x64.v",
    "build/mda_top_slot/src/rtl/slice/mda_book_ram.v",
    "build/mda_top_slot/src/rtl/slice/mda_queue_ram.v",
    "build/mda_top_slot/src/rtl/slice/mda_lane_input.v",
    "build/mda_top_slot/src/rtl/slice/mda_merge_lane.v",
    "build/mda_top_slot/src/rtl/slice/mda_stage_queue.v",
    "build/mda_top_slot/src/rtl/slice/mda_publish_port.v",
    "build/mda_top_slot/src/rtl/slice/mda_slice_lane.v",
    "build/mda_top_slot/src/rtl/slice/mda_slice.v",
    "build/mda_top_slot/src/rtl/top/mda_relay.v",
    "build/mda_top_slot/src/rtl/top/mda_round_robin.v",
    "build/mda_top_slot/src/rtl/top/mda_late_round_robin.v",
    "build/mda_top_slot/src/rtl/top/mda_held_summary.v",
    "build/mda_top_slot/src/rtl/top/mda_ingress.v",
    "build/mda_top_slot/src/rtl/top/mda_row.v",
    "build/mda_top_slot/src/rtl/top/mda_chain_stage.v",
    "build/mda_top_slot/src/rtl/top/mda_link_arbiter.v",
    "build/mda_top_slot/src/rtl/top/mda_event_counter.v",
    "build/mda_top_slot/src/rtl/top/mda_time_fifo.v",
    "build/mda_top_slot/src/rtl/top/mda_regfile.v",
    "build/mda_top_slot/src/rtl/top/mda_drain_monitor.v",
    "build/mda_top_slot/src/rtl/top/mda_top.v"
  ],
  "inc": [
    "build/mda_top_slot/src/rtl"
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
      "build/mda_top_slot/src/model/ref/mda_ref_pkg.sv",
      "build/mda_top_slot/src/tb/mda_tb.sv"
    ],
    "inc": [
      "build/mda_top_slot/src/rtl"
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
  "model": "build/mda_top_slot/src/model/ref/mda_ref_pkg.sv",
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
