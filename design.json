{
  "top": "caramel_rx",
  "files": [
    "rtl/caramel_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_inv.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_fall.sv",
    "rtl/lvds_rx.sv",
    "rtl/sram_512x16.sv",
    "rtl/slot_counter.sv",
    "rtl/spi_regs.sv",
    "rtl/lane_rx.sv",
    "rtl/word_align.sv",
    "rtl/rx_front.sv",
    "rtl/skew_buf.sv",
    "rtl/nco_rom.sv",
    "rtl/nco.sv",
    "rtl/mixer.sv",
    "rtl/cic.sv",
    "rtl/demod.sv",
    "rtl/dpll.sv",
    "rtl/farrow.sv",
    "rtl/out_framer.sv",
    "rtl/resampler.sv",
    "rtl/caramel_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_dco_p",
      "period_ns": 8.33,
      "target_ns": 8.33
    },
    {
      "port": "spi_sclk",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "caramel_rx_tb",
    "files": [
      "model/caramel_model_pkg.sv",
      "tb/adc_lanes_pkg.sv",
      "tb/caramel_rx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=frame_strobe",
      "+test=spi_abort",
      "+test=delays",
      "+test=channels",
      "+test=drift",
      "+test=frame_clock",
      "+test=fullscale",
      "+test=coherence",
      "+test=lane_tracking"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/caramel_model_pkg.sv",
  "macros": [
    "lvds_rx",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
