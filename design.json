{
  "top": "peebles_hist",
  "files": [
    "rtl/peebles_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/lane_align.sv",
    "rtl/lane_decode.sv",
    "rtl/elastic_buffer.sv",
    "rtl/lane_receiver.sv",
    "rtl/lane_deskew.sv",
    "rtl/event_steer.sv",
    "rtl/rmw_crossbar.sv",
    "rtl/bank_update.sv",
    "rtl/frame_control.sv",
    "rtl/matched_filter.sv",
    "rtl/surface_detect.sv",
    "rtl/tracker.sv",
    "rtl/seabed_search.sv",
    "rtl/output_format.sv",
    "rtl/config_ring.sv",
    "rtl/status_counters.sv",
    "rtl/peebles_hist.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk",  "period_ns": 9.259, "target_ns": 9.259},
    {"port": "lane0_clk", "period_ns": 16.0,  "target_ns": 16.0},
    {"port": "lane1_clk", "period_ns": 16.0,  "target_ns": 16.0},
    {"port": "lane2_clk", "period_ns": 16.0,  "target_ns": 16.0},
    {"port": "lane3_clk", "period_ns": 16.0,  "target_ns": 16.0},
    {"port": "ring_clk",  "period_ns": 40.0,  "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n",  "active": "low", "sync": false},
    {"port": "rst_lane0_n", "active": "low", "sync": false},
    {"port": "rst_lane1_n", "active": "low", "sync": false},
    {"port": "rst_lane2_n", "active": "low", "sync": false},
    {"port": "rst_lane3_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "peebles_hist_tb",
    "files": ["tb/sram_probe_pkg.sv", "tb/sram_model.sv", "tb/peebles_hist_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=skew",
      "+test=swap",
      "+test=marker_loss",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=ring",
      "+test=config_change",
      "+test=saturation",
      "+test=short_frame",
      "+test=align"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/peebles_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
