{
  "top": "pce",
  "files": [
    "rtl/pce_pkg.sv",
    "rtl/pce.sv",
    "rtl/pce_biquad.sv",
    "rtl/pce_capture.sv",
    "rtl/pce_clock_enable_latch.sv",
    "rtl/pce_clock_entry.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_clock_mux.sv",
    "rtl/pce_clock_nand.sv",
    "rtl/pce_clock_root.sv",
    "rtl/pce_clock_select_inverter.sv",
    "rtl/pce_clock_source_gate.sv",
    "rtl/pce_clock_tap.sv",
    "rtl/pce_config.sv",
    "rtl/pce_config_bank.sv",
    "rtl/pce_config_response.sv",
    "rtl/pce_delay_line.sv",
    "rtl/pce_detector.sv",
    "rtl/pce_divider.sv",
    "rtl/pce_entry_sync.sv",
    "rtl/pce_lane.sv",
    "rtl/pce_lanes.sv",
    "rtl/pce_multiplier.sv",
    "rtl/pce_packer.sv",
    "rtl/pce_parser.sv",
    "rtl/pce_phase.sv",
    "rtl/pce_queue.sv",
    "rtl/pce_range.sv",
    "rtl/pce_reset.sv",
    "rtl/pce_reset_sync.sv",
    "rtl/pce_retire.sv",
    "rtl/pce_revision.sv",
    "rtl/pce_sram_1p_512x32.sv",
    "rtl/pce_sram_1p_512x64.sv",
    "rtl/pce_sram_2p_256x32.sv",
    "rtl/pce_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_wide",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_prec",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "clk_fab",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pce_tb",
    "files": [
      "tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_wide",
      "+test=workload_prec",
      "+test=switching",
      "+test=config",
      "+test=limits",
      "+test=queue_full",
      "+test=resets_core",
      "+test=resets_fabric",
      "+test=resets_both",
      "+test=reset_handshake",
      "+test=fabric_reset_drain",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pce_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pce/setup.tcl",
    "sdc": [
      "constraints/pce_wide.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The VHDL standard's float package gets sqrt(2) wrong"
    ]
  }
}
