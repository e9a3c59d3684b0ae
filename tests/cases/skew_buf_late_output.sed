/u_output_gate (/,/);/s/\(\.en *\)(slot == 2'd2),/\1(slot == 2'd0),/
