# The base product: 512-word skew buffers, delays to 480 samples. Its layout
# is built in build/caramel_rx (make PRODUCT=base, the default).
[files]
synth = "build/caramel_rx/synth/caramel_rx.v"
def = "build/caramel_rx/final/caramel_rx.def"
gds = "build/caramel_rx/final/caramel_rx.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
