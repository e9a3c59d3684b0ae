# The deep-buffer derivative at the 150 MHz grade: 50 MS/s ADCs, core clock
# 6.66 ns, 1024-word skew buffers. Its design description,
# design_deep_150.json, is written by make grade-design from design.json and
# differs from design_deep.json only in the first clock's period. The layout is
# the one that signoff/caramel_rx_deep.toml judges at 8.33 ns.
include = ["signoff/caramel_rx_deep_150.limits.toml", "signoff/caramel_rx_common.toml", "signoff/deep_product.toml"]
design = "design_deep_150.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.66" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "6.66" }
