# The 150 MHz grade: 50 MS/s ADCs, core clock 6.66 ns. Its design
# description, design_150.json, is written by make grade-design from
# design.json and differs from it only in the first clock, whose period the
# bench, the gate-level runs and power take. The layout is the one that
# signoff/caramel_rx.toml judges at 8.33 ns.
include = ["signoff/caramel_rx_150.limits.toml", "signoff/caramel_rx_common.toml", "signoff/base_product.toml"]
design = "design_150.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.66" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "6.66" }
