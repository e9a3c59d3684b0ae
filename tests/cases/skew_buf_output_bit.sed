s/^\( *y <= read_ok ? ram_rdata\[11:0\]\) : 12'd0;/\1 ^ 12'h010 : 12'd0;/
s/^\( *y_word <= ram_rdata\[11:0\]\);/\1 ^ 12'h010;/
