s/^\( *dec_load <= (phase24 == \)5'd22);/\15'd23);/
