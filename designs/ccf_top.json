{
  "top": "ccf_top",
  "files": [
    "rtl/ccf_pkg.sv",
    "rtl/ccf_clock_gate.sv",
    "rtl/ccf_reset_sync.sv",
    "rtl/ccf_sync_bit.sv",
    "rtl/ccf_sram_cal.sv",
    "rtl/ccf_sram_grid.sv",
    "rtl/ccf_ahb_slave.sv",
    "rtl/ccf_regs.sv",
    "rtl/ccf_input.sv",
    "rtl/ccf_calibrate.sv",
    "rtl/ccf_broadcast.sv",
    "rtl/ccf_tile_capture.sv",
    "rtl/ccf_tile_seed.sv",
    "rtl/ccf_tile_sum.sv",
    "rtl/ccf_tile_pair.sv",
    "rtl/ccf_tile_record.sv",
    "rtl/ccf_tile.sv",
    "rtl/ccf_collect.sv",
    "rtl/ccf_correct.sv",
    "rtl/ccf_output.sv",
    "rtl/ccf_top.sv"
  ],
  "inc": [],
  "macros": [
    {"name": "fakeram7_64x28", "blackbox": true, "model": "sim/fakeram7_64x28.sv"},
    {"name": "fakeram7_256x32", "blackbox": true, "model": "sim/fakeram7_256x32.sv"},
    {"name": "ccf_tile", "blackbox": false}
  ],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "ccf_top_tb",
    "files": [
      "tb/ccf_axis_checker.sv",
      "tb/ccf_frame_checker.sv",
      "tb/ccf_ahb_checker.sv",
      "tb/ccf_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=backpressure",
      "+test=ahb",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=reset_min",
      "+test=framing",
      "+test=review",
      "+test=insert_stall",
      "+test=reset_start +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ccf_model.py",
  "platform": "asap7",
  "flow": {"config": "flow/ccf_top.cfg.mk", "sdc": ["flow/sdc/ccf_top.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
