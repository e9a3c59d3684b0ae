set "::so::activity(adc_dco_p)" {2.40074e+08 0.499944}
set "::so::activity(out_clk)" {9.3221e+07 0.388229}
set "::so::activity(spi_miso)" {364399 0.0208228}
