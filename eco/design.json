{
  "top": "caramel_rx",
  "files": [
    "build/caramel_rx_eco1/src/rtl/caramel_pkg.sv",
    "build/caramel_rx_eco1/src/rtl/sync_2ff.sv",
    "build/caramel_rx_eco1/src/rtl/clk_gate.sv",
    "build/caramel_rx_eco1/src/rtl/clk_mux.sv",
    "build/caramel_rx_eco1/src/rtl/clk_inv.sv",
    "build/caramel_rx_eco1/src/rtl/reset_sync.sv",
    "build/caramel_rx_eco1/src/rtl/reset_fall.sv",
    "build/caramel_rx_eco1/src/rtl/lvds_rx.sv",
    "build/caramel_rx_eco1/src/rtl/sram_512x16.sv",
    "build/caramel_rx_eco1/src/rtl/slot_counter.sv",
    "build/caramel_rx_eco1/src/rtl/spi_regs.sv",
    "build/caramel_rx_eco1/src/rtl/lane_rx.sv",
    "build/caramel_rx_eco1/src/rtl/word_align.sv",
    "build/caramel_rx_eco1/src/rtl/rx_front.sv",
    "build/caramel_rx_eco1/src/rtl/skew_buf.sv",
    "build/caramel_rx_eco1/src/rtl/nco_rom.sv",
    "build/caramel_rx_eco1/src/rtl/nco.sv",
    "build/caramel_rx_eco1/src/rtl/mixer.sv",
    "build/caramel_rx_eco1/src/rtl/cic.sv",
    "build/caramel_rx_eco1/src/rtl/demod.sv",
    "build/caramel_rx_eco1/src/rtl/dpll.sv",
    "build/caramel_rx_eco1/src/rtl/farrow.sv",
    "build/caramel_rx_eco1/src/rtl/out_framer.sv",
    "build/caramel_rx_eco1/src/rtl/resampler.sv",
    "build/caramel_rx_eco1/src/rtl/caramel_rx.sv"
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
      "build/caramel_rx_eco1/src/model/caramel_model_pkg.sv",
      "build/caramel_rx_eco1/src/tb/adc_lanes_pkg.sv",
      "build/caramel_rx_eco1/src/tb/caramel_rx_tb.sv"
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
  "model": "build/caramel_rx_eco1/src/model/caramel_model_pkg.sv",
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
