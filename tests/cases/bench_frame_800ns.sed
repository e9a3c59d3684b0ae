s/^\( *frame_nominal_ns = FRAME_NOMINAL_NS\) \* time_scale;$/\1;/
