s/^\(        next_en = \)next_reading;/\11'b1;/
