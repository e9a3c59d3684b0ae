# SRAM_ADDR that drops the top bit of its word address, bit 8 in the base
# product and bit 9 in the derivative.
s/^\( *sram_addr <= wr_data\[\)SKEW_ADDR_W-1\(:0\];\)$/\1SKEW_ADDR_W-2\2/
