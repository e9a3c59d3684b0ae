set "::so::activity(adc_dco_p)" {2.40092e+08 0.499988}
set "::so::activity(out_clk)" {0 0}
set "::so::activity(spi_miso)" {792075 0.0420002}
