{
  "top": "pce",
  "files": [
    "rtl/pce_pkg.sv",
    "rtl/pce_sync.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sram_1p_512x64.sv",
    "rtl/pce_sram_1p_512x32.sv",
    "rtl/pce_sram_2p_256x32.sv",
    "rtl/pce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_wide", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_prec", "period_ns": 12.207, "target_ns": 12.207},
    {"port": "clk_fab", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pce_tb",
    "files": ["tb/pce_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 40,
    "plusargs": ["+test=workload_wide"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pce_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/pce/setup.tcl", "sdc": ["constraints/pce_wide.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["The VHDL standard's float package gets sqrt(2) wrong"]}
}
