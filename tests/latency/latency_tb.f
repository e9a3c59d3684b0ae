tb/adc_lanes_pkg.sv
tb/lvds_rx_model.sv
tb/analog_pad_model.sv
tests/latency/kit_cells.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
rtl/caramel_pkg.sv
rtl/sync_2ff.sv
rtl/clk_gate.sv
rtl/clk_mux.sv
rtl/clk_inv.sv
rtl/reset_sync.sv
rtl/reset_fall.sv
rtl/sram_512x16.sv
rtl/slot_counter.sv
rtl/spi_regs.sv
rtl/lane_rx.sv
rtl/word_align.sv
rtl/rx_front.sv
rtl/skew_buf.sv
rtl/nco_rom.sv
rtl/nco.sv
rtl/mixer.sv
rtl/cic.sv
rtl/demod.sv
rtl/dpll.sv
rtl/farrow.sv
rtl/out_framer.sv
rtl/resampler.sv
rtl/caramel_rx.sv
tests/latency/latency_tb.sv
