{
  "top": "ffe_lane",
  "files": [
    "rtl/ffe_pkg.sv",
    "rtl/ffe_clock_gate.sv",
    "rtl/ffe_sync.sv",
    "rtl/ffe_reset_sync.sv",
    "rtl/ffe_csa_tree.sv",
    "rtl/ffe_isolation.sv",
    "rtl/ffe_booth_product.sv",
    "rtl/ffe_equalizer.sv",
    "rtl/ffe_slicer.sv",
    "rtl/ffe_tap_integrators.sv",
    "rtl/ffe_tile_config.sv",
    "rtl/ffe_tile.sv",
    "rtl/ffe_reset_ctrl.sv",
    "rtl/ffe_sample_feeder.sv",
    "rtl/ffe_decision_gather.sv",
    "rtl/ffe_sram_256x32.sv",
    "rtl/ffe_capture_buffers.sv",
    "rtl/ffe_adapt_engine.sv",
    "rtl/ffe_config_crossing.sv",
    "rtl/ffe_ring_slice.sv",
    "rtl/ffe_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ffe_lane_tb",
    "files": ["tb/ffe_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=rst_compute",
      "+test=rst_ring",
      "+test=rst_min_cfg +verilator+rand+reset+2 +verilator+seed+7",
      "+test=rst_min_rb +verilator+rand+reset+2 +verilator+seed+11",
      "+test=ring",
      "+test=freeze",
      "+test=gaps",
      "+test=extremes",
      "+test=tap_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ffe_model.py",
  "macros": ["fakeram7_256x32", "ffe_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/ffe_lane/config.mk", "sdc": ["constraints/ffe_lane.sdc"]},
  "goal": {"figure": "bench_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
