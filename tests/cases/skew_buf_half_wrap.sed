# Write pointer that wraps at half the buffer, the base product's depth in
# the derivative.
s/^\(        address <= \)address + 1'b1;$/\1{1'b0, address[SKEW_ADDR_W-2:0] + 1'b1};/
