{
  "top": "dsk_top",
  "files": [
    "models/fakeregfile_128x64.v",
    "models/fakeram7_64x256.v",
    "rtl/dsk_sync.v",
    "rtl/dsk_reset_sync.v",
    "rtl/dsk_clock_mux.v",
    "rtl/dsk_lane_buffer.v",
    "rtl/dsk_marker_bank.v",
    "rtl/dsk_lane_rx.v",
    "rtl/dsk_lane_read.v",
    "rtl/dsk_crossbar.v",
    "rtl/dsk_core.v",
    "rtl/dsk_part.v",
    "rtl/dsk_inst_ram.v",
    "rtl/dsk_inst_buffer.v",
    "rtl/dsk_frame_lock.v",
    "rtl/dsk_align_ctrl.v",
    "rtl/dsk_oh_capture.v",
    "rtl/dsk_reg_port.v",
    "rtl/dsk_reg_file.v",
    "rtl/dsk_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lane_clk0", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk1", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk2", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk3", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk4", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk5", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk6", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk7", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk8", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk9", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk10", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk11", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk12", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk13", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk14", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "lane_clk15", "period_ns": 2.288, "target_ns": 2.288},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dsk_top_tb",
    "files": ["tb/dsk_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 25,
    "plusargs": ["+test=workload", "+test=workload_slow", "+test=lane_stop", "+test=reset_stop", "+test=slip", "+test=overhead", "+test=freeze_reset", "+test=frame_errors", "+test=walk", "+test=scan"]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsk_model.py",
  "macros": ["dsk_part", "fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dsk_top/config.mk", "sdc": ["flow/dsk_top/dsk_top.sdc"]},
  "goal": {"figure": "bench_out_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
