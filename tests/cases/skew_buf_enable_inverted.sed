# Survivor of the chip bench's mutant draw: the channel's enable inverted as the
# pointers' condition (rtl/skew_buf.sv, the pointer block).
s/^      if (enable) begin$/      if (!enable) begin/
