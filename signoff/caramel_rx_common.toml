# The part of the sign-off configuration that both products and both speed
# grades share: views, corners, the receiver macro, exceptions, scan,
# simulation, power and decks. Each configuration includes it beside its
# grade's limits and its product's part (signoff/base_product.toml or
# signoff/deep_product.toml: the built files and the SRAM), and adds the
# design description, the modes with the grade's period, and its goals.

# The idle-power check runs the power group again with power_run = "test=idle".
[vars]
power_run = "test=workload"

# LAYOUT VIEWS
# The flow lays out with the platform's abstracts, pads and bond pads included, so sign-off reads the same.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# CORNERS
# The kit's corners, with the pad library of each beside the cells. The cells'
# Liberty is named, so that sign-off times with the files that synthesis, the
# layout's repairs, the project's own checks and the hand-off views read: the
# kit's revision 0.1.4. Unnamed, sign-off took the flow platform's copy,
# revision 0.1.3, whose cells read the slowest path at 6.66 ns 0.146 ns
# faster (run r31).
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "lvds_rx"
lef = "views/lvds_rx.lef"
lib = { slow = "views/lvds_rx_slow.lib", typical = "views/lvds_rx_typ.lib", fast = "views/lvds_rx_fast.lib" }
model = ["tb/adc_lanes_pkg.sv", "tb/lvds_rx_model.sv"]

# The receiver's views are committed, and make handoff writes them again with
# their generator.
[[rebuilt]]
committed = "views/lvds_rx.lef"
built = "build/handoff/lvds_rx/lvds_rx.lef"

[[rebuilt]]
committed = "views/lvds_rx_*.lib"
built = "build/handoff/lvds_rx/lvds_rx_*.lib"

# PORTS AND PINS
[[timing.analog_port]]
name = ["adc_d_p", "adc_d_n", "adc_fco_p", "adc_fco_n", "adc_dco_p", "adc_dco_n", "rx_avdd", "rx_avss"]
reason = "the receiver's LVDS inputs and analog supply run from their analog pads straight to the macro, with no digital logic"

[[timing.macro_pin]]
name = ["u_pad_out_data*/pad", "u_pad_out_strobe/pad", "u_pad_out_clk/pad", "u_pad_spi_miso/pad", "u_pad_pll_lock/pad"]
reason = "the 10 pF board load lies above the output pad's Liberty capacitance limit, while its delay tables reach 15 pF"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["frame_clk"]
reason = "the probe's frame clock is asynchronous and enters the DPLL through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset is asserted asynchronously and released through the two-flop reset synchroniser"

[[crossing]]
scheme = "other"
from = ["u_rst_sync/u_release"]
reason = "the synchronised chip reset also clears the SPI shift logic, toggles and held data; SCLK stays stopped while the chip is in reset and until CS_N has fallen after it, so no SPI flop is clocked while the release settles"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/wr_toggle", "u_regs/rd_toggle", "u_regs/done_toggle"]
reason = "SPI write, read-request and read-done events cross to the core as toggles through two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_regs/wr_addr", "u_regs/wr_data", "u_regs/rd_addr"]
reason = "write address, write data and read address are held in the SPI domain and taken by the core only after the write or read toggle has crossed"

[[crossing]]
scheme = "other"
from = ["u_regs/rd_hold"]
reason = "read data are loaded in the core after the read request crosses, then held, and the SPI side takes them at the start of the data phase, eight SCLK periods after the request"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join chain segments that run on different clock branches, so that shifting holds across the skew between them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement, and the chains leave through the functional output muxes"

# SIMULATION
# The kit's analog pad has no function from pad to padres in its Liberty, so
# the ADC clock would never reach the receiver macro. This model drives padres
# from pad, as the pad's resistor does.
[sim]
models = ["tb/analog_pad_model.sv"]

# POWER
[power]
workload = "$power_run"

# TESTBENCH
# The test-mode run toggles scan_clk, for which the design description states no
# bench period, so it stands beside the bench's own runs.
[[extra_bench]]
top = "caramel_rx_tb"
files = ["model/caramel_model_pkg.sv", "tb/adc_lanes_pkg.sv", "tb/caramel_rx_tb.sv"]
plusargs = ["+test=scan"]

# DECKS
# The kit's extra rules run one deck a core, and the first of them had not
# finished after an hour on this 3 mm die. They are left out of the full run,
# as a release of over 10,000 cells leaves them out, and run on their own.
[decks]
extra_rules = false
