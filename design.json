{
  "top": "msc_slice",
  "files": [
    "rtl/msc_sram_64x64.v",
    "rtl/msc_sram_128x64.v",
    "rtl/msc_clock_gate.v",
    "rtl/msc_sync.v",
    "rtl/msc_reset_sync.v",
    "rtl/msc_counters.v",
    "rtl/msc_apb_regs.v",
    "rtl/msc_find_first.v",
    "rtl/msc_data_path.v",
    "rtl/msc_line_buffer.v",
    "rtl/msc_mesh_port.v",
    "rtl/msc_chan_port.v",
    "rtl/msc_mem_port.v",
    "rtl/msc_tracker.v",
    "rtl/msc_predictor.v",
    "rtl/msc_sequencer.v",
    "rtl/msc_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "msc_slice_tb",
    "files": [
      "tb/msc_slice_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=ordering",
      "+test=stress",
      "+test=hitstream",
      "+test=steering",
      "+test=core_reset",
      "+test=apb",
      "+test=findings",
      "+test=wait_bounds"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/msc_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/msc_slice/setup.tcl",
    "sdc": [
      "flow/msc_slice/func.sdc"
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
