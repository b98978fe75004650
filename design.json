{
  "top": "otc_chip",
  "files": [
    "rtl/otc_pkg.sv",
    "rtl/otc_sync.sv",
    "rtl/otc_reset_sync.sv",
    "rtl/otc_clock_gate.sv",
    "rtl/otc_clock_mux.sv",
    "rtl/otc_sram_1p.sv",
    "rtl/otc_sram_2p.sv",
    "rtl/otc_sample_fifo.sv",
    "rtl/otc_afe_if.sv",
    "rtl/otc_lockin.sv",
    "rtl/otc_square.sv",
    "rtl/otc_log2.sv",
    "rtl/otc_unmix_tree.sv",
    "rtl/otc_pathproc.sv",
    "rtl/otc_ramp_filter.sv",
    "rtl/otc_bp_lane.sv",
    "rtl/otc_recon.sv",
    "rtl/otc_peak.sv",
    "rtl/otc_spi.sv",
    "rtl/otc_regs.sv",
    "rtl/otc_seq.sv",
    "rtl/otc_mbist.sv",
    "rtl/otc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.62,
      "target_ns": 8.62
    },
    {
      "port": "afe_clk",
      "period_ns": 34.48,
      "target_ns": 34.48
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "otc_chip_tb",
    "files": [
      "tb/otc_afe_model.sv",
      "tb/otc_spi_host.sv",
      "tb/otc_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=soft_units",
      "+test=soft_afe",
      "+test=bist_afe_errors",
      "+test=registers +then=bist_units_reset",
      "+test=reset_spi +then=bist_pending_status,afe_drop_ready",
      "+test=idle +then=afe_reset_late",
      "+test=test_entry +then=bist_frame_start",
      "+test=reset_spi +verilator+rand+reset+2 +verilator+seed+7",
      "+test=idle +verilator+rand+reset+2 +verilator+seed+11",
      "+test=test_entry +verilator+rand+reset+2 +verilator+seed+13",
      "+test=bist_afe_errors +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/otc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
