# The 120 MHz grade: 40 MS/s ADCs, core clock 8.33 ns. It judges the same
# layout as the 150 MHz grade (signoff/caramel_rx_150.toml), at its own period.
include = ["signoff/caramel_rx.limits.toml", "signoff/caramel_rx_common.toml", "signoff/base_product.toml"]
design = "design.json"

# MODES
# Both modes' constraints take the core period from CORE_PERIOD_NS.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.33" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.33" }

# GOALS
# Release 2.0 draws at least 20% less standard-cell power than release 1.2,
# which brings the chip from 148.6 mW to at most 137.6 mW.
[[goal]]
figure = "power_mw"
max = 137.6
