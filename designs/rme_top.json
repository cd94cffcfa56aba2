{
  "top": "rme_top",
  "files": [
    "rtl/rme_sync.v",
    "rtl/rme_clock_gate.v",
    "rtl/rme_shift_window.v",
    "rtl/rme_sram.v",
    "rtl/rme_lane.v",
    "rtl/rme_slice.v",
    "rtl/rme_tile.v",
    "rtl/rme_loader.v",
    "rtl/rme_ereader.v",
    "rtl/rme_feeder.v",
    "rtl/rme_rotate.v",
    "rtl/rme_spine.v",
    "rtl/rme_sequencer.v",
    "rtl/rme_window.v",
    "rtl/rme_peak.v",
    "rtl/rme_record_fifo.v",
    "rtl/rme_postproc.v",
    "rtl/rme_regfile.v",
    "rtl/rme_apb_bridge.v",
    "rtl/rme_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rme_tb",
    "files": [
      "tb/rme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=gaps +seed=3",
      "+test=errors",
      "+test=resets",
      "+test=config",
      "+test=extremes",
      "+test=regs",
      "+test=positions",
      "+test=tail",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rme_model.py",
  "macros": [
    "fakeram7_256x256",
    "rme_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rme_top/setup.tcl",
    "sdc": [
      "constraints/rme_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_map_period",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
