# The deep-buffer derivative at the 120 MHz grade: 40 MS/s ADCs, core clock
# 8.33 ns, 1024-word skew buffers. It judges the derivative's layout, which is
# closed at 6.66 ns, at its own period, as signoff/caramel_rx_deep_150.toml
# judges it at 6.66 ns. Its design description, design_deep.json, is written
# by make grade-design from design.json.
include = ["signoff/caramel_rx_deep.limits.toml", "signoff/caramel_rx_common.toml", "signoff/deep_product.toml"]
design = "design_deep.json"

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
