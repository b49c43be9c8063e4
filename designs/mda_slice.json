{
  "top": "mda_slice",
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
    "rtl/slice/mda_slice.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.86955,
      "target_ns": 0.86955
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mda_slice_tb",
    "files": [
      "model/ref/mda_ref_pkg.sv",
      "tb/mda_slice_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=forward",
      "+test=coalesce",
      "+test=full",
      "+test=reset",
      "+test=enable",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random_stall +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ref/mda_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mda_slice/setup.tcl",
    "sdc": [
      "constraints/mda_slice_func.sdc"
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