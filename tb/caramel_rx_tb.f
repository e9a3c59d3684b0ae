model/caramel_model_pkg.sv
tb/adc_lanes_pkg.sv
tb/lvds_rx_model.sv
tb/caramel_rx_tb.sv
