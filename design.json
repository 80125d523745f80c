{
  "top": "blr",
  "files": [
    "rtl/blr_pkg.sv",
    "rtl/blr_sync.sv",
    "rtl/blr_reset_sync.sv",
    "rtl/blr_clock_gate.sv",
    "rtl/blr_sram_1024x64.sv",
    "rtl/blr_input.sv",
    "rtl/blr_line_writer.sv",
    "rtl/blr_line_timer.sv",
    "rtl/blr_kernel.sv",
    "rtl/blr_scheduler.sv",
    "rtl/blr_bank.sv",
    "rtl/blr_return_mux.sv",
    "rtl/blr_booth_mul.sv",
    "rtl/blr_weight.sv",
    "rtl/blr_lane.sv",
    "rtl/blr_accumulator.sv",
    "rtl/blr_normalizer.sv",
    "rtl/blr_output.sv",
    "rtl/blr_reg_front.sv",
    "rtl/blr_frame_drops.sv",
    "rtl/blr_regs.sv",
    "rtl/blr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "reg_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "blr_tb",
    "files": ["tb/blr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+clk_period_ns=10.0 +test=workload +cases=tests/cases",
      "+clk_period_ns=10.0 +test=shapes,frame_drops_back_to_back,frame_drops_stop,frame_drops_arm +cases=tests/cases",
      "+clk_period_ns=10.0 +test=random,flat,depth_edge,diagonal,static,frame_drops_cut,frame_end +cases=tests/cases",
      "+clk_period_ns=10.0 +test=resets,line_resets,frame_drops_resets,errors,min_period,tail_cut +cases=tests/cases",
      "+clk_period_ns=10.0 +test=frames,frame_drops_early,frame_drops_short,frame_drops_tuser +cases=tests/cases",
      "+clk_period_ns=10.0 +test=registers,frame_drops_number +cases=tests/cases",
      "+clk_period_ns=8.0 +test=workload +cases=tests/cases_125",
      "+clk_period_ns=8.0 +test=shapes,frame_drops_back_to_back,frame_drops_stop,frame_end +cases=tests/cases_125",
      "+clk_period_ns=8.0 +test=lines_1080p60,random,flat,depth_edge,diagonal,static,tail_cut +cases=tests/cases_125",
      "+clk_period_ns=8.0 +test=resets,line_resets,frame_drops_resets,errors,min_period +cases=tests/cases_125",
      "+clk_period_ns=8.0 +test=frame_drops_early,frames,frame_drops_short,frame_drops_tuser +cases=tests/cases_125",
      "+clk_period_ns=8.0 +test=frame_drops_number,registers,frame_drops_arm,frame_drops_cut +cases=tests/cases_125"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/blr_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/blr_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Area Efficient Fixed Width Modified Booth Multiplier"]}
}
