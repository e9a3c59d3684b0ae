VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO caramel_rx
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 3040 BY 3040 ;
  PIN IOVDD
    DIRECTION INOUT ;
    USE POWER ;
  END IOVDD
  PIN IOVSS
    DIRECTION INOUT ;
    USE GROUND ;
  END IOVSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
  PIN adc_d_n[0]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_n[0]
  PIN adc_d_n[1]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_n[1]
  PIN adc_d_n[2]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_n[2]
  PIN adc_d_n[3]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_n[3]
  PIN adc_d_n[4]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_n[4]
  PIN adc_d_n[5]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_n[5]
  PIN adc_d_n[6]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_n[6]
  PIN adc_d_n[7]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_n[7]
  PIN adc_d_p[0]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_p[0]
  PIN adc_d_p[1]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_p[1]
  PIN adc_d_p[2]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_p[2]
  PIN adc_d_p[3]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_p[3]
  PIN adc_d_p[4]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_p[4]
  PIN adc_d_p[5]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_p[5]
  PIN adc_d_p[6]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_p[6]
  PIN adc_d_p[7]
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_d_p[7]
  PIN adc_dco_n
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_dco_n
  PIN adc_dco_p
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_dco_p
  PIN adc_fco_n
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_fco_n
  PIN adc_fco_p
    DIRECTION INOUT ;
    USE SIGNAL ;
  END adc_fco_p
  PIN frame_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END frame_clk
  PIN out_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_clk
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[0]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[1]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[2]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[9]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[19]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_data[23]
  PIN out_strobe
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END out_strobe
  PIN pll_lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END pll_lock
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
  END rst_n
  PIN rx_avdd
    DIRECTION INOUT ;
    USE SIGNAL ;
  END rx_avdd
  PIN rx_avss
    DIRECTION INOUT ;
    USE SIGNAL ;
  END rx_avss
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[3]
  PIN spi_cs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
  END spi_cs_n
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
  END spi_mosi
  PIN spi_sclk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END spi_sclk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
  END test_mode
END caramel_rx

END LIBRARY
