# Survivor of the chip bench's mutant draw: test_mode_in stuck at 1 in the
# soft reset's next-cycle clear, which then never clears the SRAM inputs.
s/^  assign dp_clear_next = ~test_mode_in \& (soft_rst | soft_rst_q);$/  assign dp_clear_next = ~1'b1 \& (soft_rst | soft_rst_q);/
