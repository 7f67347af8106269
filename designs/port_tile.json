{
  "top": "port_tile",
  "files": [
    "rtl/trig_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/rx_input.sv",
    "rtl/header_extract.sv",
    "rtl/key_match.sv",
    "rtl/pattern_match.sv",
    "rtl/flow_tracker.sv",
    "rtl/cond_counters.sv",
    "rtl/event_out.sv",
    "rtl/read_merge.sv",
    "rtl/tile_regs.sv",
    "rtl/port_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "port_tile_tb",
    "files": [
      "tb/frame_pkg.sv",
      "tb/tile_model_pkg.sv",
      "tb/port_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=headers",
      "+test=tracker",
      "+test=counters",
      "+test=config",
      "+test=reset",
      "+test=random +seed=1",
      "+test=pattern_rewrite"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tile_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/port_tile.mk",
    "sdc": [
      "constraints/port_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Power Design of an Embedded Microprocessor Core"
    ]
  }
}
