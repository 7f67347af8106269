{
  "top": "amphibole_trig",
  "files": [
    "rtl/trig_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/iso_clamp.sv",
    "rtl/cdc_fifo.sv",
    "rtl/rx_input.sv",
    "rtl/header_extract.sv",
    "rtl/key_match.sv",
    "rtl/pattern_match.sv",
    "rtl/flow_tracker.sv",
    "rtl/cond_counters.sv",
    "rtl/event_out.sv",
    "rtl/read_merge.sv",
    "rtl/tile_regs.sv",
    "rtl/port_tile.sv",
    "rtl/mac_frame_flag.sv",
    "rtl/mgmt_if.sv",
    "rtl/cfg_router.sv",
    "rtl/top_regs.sv",
    "rtl/event_buffer.sv",
    "rtl/stamp_order.sv",
    "rtl/event_merge.sv",
    "rtl/trigger_seq.sv",
    "rtl/trigger_out.sv",
    "rtl/power_ctrl.sv",
    "rtl/amphibole_trig.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_mgmt", "period_ns": 3.2, "target_ns": 3.2}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_mgmt_n", "active": "low", "sync": false}],
  "bench": {
    "top": "amphibole_tb",
    "files": ["tb/frame_pkg.sv", "tb/tile_model_pkg.sv", "tb/top_model_pkg.sv", "tb/amphibole_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=saturate", "+test=latency", "+test=patterns", "+test=headers", "+test=sequencer", "+test=ties", "+test=config", "+test=power", "+test=reset_core +seed=1", "+test=reset_mgmt +seed=2", "+test=reset_both +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/top_model_pkg.sv",
  "macros": ["port_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/amphibole_trig.mk", "sdc": ["constraints/amphibole_trig/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Low-Power Design of an Embedded Microprocessor Core"]}
}
