s/^\(        ram_en = \)reading;/\11'b1;/
