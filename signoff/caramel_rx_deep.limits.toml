# Deep-buffer derivative, 120 MHz grade: 1024-word skew buffers, delays to 960 samples, 40 MS/s ADCs.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the 31,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.33

[[timing.clock]]
name = ["out_clk"]
modes = ["func"]
period_ns = 16.66

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 50.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["out_data*", "out_strobe"]
modes = ["func"]
output_ns = [1.5, -1.5]         # within 1.5 ns of the forwarded out_clk edge
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 13.0]        # launched on the falling edge: 12 ns clock-to-out
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [2.0, 37.0]         # 2 ns hold, 13 ns setup at the pin
against = "pin"

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0.0, 50.0]        # the tester times only the scan-ins and scan-outs while shifting
against = "pin"

[[timing.port]]
name = ["out_data*"]
modes = ["shift"]
output_pct = [0.0, 50.0]       # scan-outs share the output bus
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000                # 10 pF board load

[[goal]]
figure = "bench_out_mbps"      # FIGURE out_mbps from the workload run at 8.33 ns
min = 1280

[[goal]]
figure = "bench_delay_max_samples"  # FIGURE delay_max_samples: the longest channel delay that the delays run checked sample for sample
min = 960

[[goal]]
figure = "power_mw"            # the 120 MHz grade's bound: same package and supplies
max = 137.6

[[goal]]
figure = "die_area_um2"        # drop-in: the same 3.04 mm die, pinout and pad ring as the base product
max = 9241600
