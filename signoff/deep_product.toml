# The deep-buffer derivative: 1024-word skew buffers, delays to 960 samples.
# Its layout is built in build/caramel_rx_deep (make PRODUCT=deep).
[files]
synth = "build/caramel_rx_deep/synth/caramel_rx.v"
def = "build/caramel_rx_deep/final/caramel_rx.def"
gds = "build/caramel_rx_deep/final/caramel_rx.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
