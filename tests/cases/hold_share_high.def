VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caramel_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
COMPONENTS 58 ;
    - u_regs/state\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_regs/state\[1\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 12960 0 ) N ;
    - u_regs/state\[2\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 25920 0 ) N ;
    - u_regs/state\[3\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 38880 0 ) N ;
    - u_regs/state\[4\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 51840 0 ) N ;
    - u_regs/state\[5\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 64800 0 ) N ;
    - u_regs/state\[6\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 77760 0 ) N ;
    - u_regs/state\[7\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 90720 0 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 103680 0 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 105600 0 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 107520 0 ) N ;
    - _103_ sg13g2_nand2_1 + PLACED ( 109440 0 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 111360 0 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 113280 0 ) N ;
    - hold3 sg13g2_buf_1 + PLACED ( 115200 0 ) N ;
    - hold4 sg13g2_buf_1 + PLACED ( 117120 0 ) N ;
    - hold5 sg13g2_buf_1 + PLACED ( 119040 0 ) N ;
    - hold6 sg13g2_buf_1 + PLACED ( 120960 0 ) N ;
    - FILLER_1_0 sg13g2_fill_8 + PLACED ( 0 3780 ) N ;
    - FILLER_1_1 sg13g2_fill_8 + PLACED ( 3840 3780 ) N ;
    - FILLER_1_2 sg13g2_fill_8 + PLACED ( 7680 3780 ) N ;
    - FILLER_1_3 sg13g2_fill_8 + PLACED ( 11520 3780 ) N ;
    - FILLER_1_4 sg13g2_fill_8 + PLACED ( 15360 3780 ) N ;
    - FILLER_1_5 sg13g2_fill_8 + PLACED ( 19200 3780 ) N ;
    - FILLER_1_6 sg13g2_fill_8 + PLACED ( 23040 3780 ) N ;
    - FILLER_1_7 sg13g2_fill_8 + PLACED ( 26880 3780 ) N ;
    - FILLER_1_8 sg13g2_fill_8 + PLACED ( 30720 3780 ) N ;
    - FILLER_1_9 sg13g2_fill_8 + PLACED ( 34560 3780 ) N ;
    - FILLER_1_10 sg13g2_fill_8 + PLACED ( 38400 3780 ) N ;
    - FILLER_1_11 sg13g2_fill_8 + PLACED ( 42240 3780 ) N ;
    - FILLER_1_12 sg13g2_fill_8 + PLACED ( 46080 3780 ) N ;
    - FILLER_1_13 sg13g2_fill_8 + PLACED ( 49920 3780 ) N ;
    - FILLER_1_14 sg13g2_fill_8 + PLACED ( 53760 3780 ) N ;
    - FILLER_1_15 sg13g2_fill_8 + PLACED ( 57600 3780 ) N ;
    - FILLER_1_16 sg13g2_fill_8 + PLACED ( 61440 3780 ) N ;
    - FILLER_1_17 sg13g2_fill_8 + PLACED ( 65280 3780 ) N ;
    - FILLER_1_18 sg13g2_fill_8 + PLACED ( 69120 3780 ) N ;
    - FILLER_1_19 sg13g2_fill_8 + PLACED ( 72960 3780 ) N ;
    - FILLER_1_20 sg13g2_fill_8 + PLACED ( 76800 3780 ) N ;
    - FILLER_1_21 sg13g2_fill_8 + PLACED ( 80640 3780 ) N ;
    - FILLER_1_22 sg13g2_fill_8 + PLACED ( 84480 3780 ) N ;
    - FILLER_1_23 sg13g2_fill_8 + PLACED ( 88320 3780 ) N ;
    - FILLER_1_24 sg13g2_fill_8 + PLACED ( 92160 3780 ) N ;
    - FILLER_1_25 sg13g2_fill_8 + PLACED ( 96000 3780 ) N ;
    - FILLER_1_26 sg13g2_fill_8 + PLACED ( 99840 3780 ) N ;
    - FILLER_1_27 sg13g2_fill_8 + PLACED ( 103680 3780 ) N ;
    - FILLER_1_28 sg13g2_fill_8 + PLACED ( 107520 3780 ) N ;
    - FILLER_1_29 sg13g2_fill_8 + PLACED ( 111360 3780 ) N ;
    - FILLER_1_30 sg13g2_fill_8 + PLACED ( 115200 3780 ) N ;
    - FILLER_1_31 sg13g2_fill_8 + PLACED ( 119040 3780 ) N ;
    - FILLER_1_32 sg13g2_fill_8 + PLACED ( 122880 3780 ) N ;
    - FILLER_1_33 sg13g2_fill_8 + PLACED ( 126720 3780 ) N ;
    - FILLER_1_34 sg13g2_fill_8 + PLACED ( 130560 3780 ) N ;
    - FILLER_1_35 sg13g2_fill_8 + PLACED ( 134400 3780 ) N ;
    - FILLER_1_36 sg13g2_fill_8 + PLACED ( 138240 3780 ) N ;
    - FILLER_1_37 sg13g2_fill_8 + PLACED ( 142080 3780 ) N ;
    - FILLER_1_38 sg13g2_fill_8 + PLACED ( 145920 3780 ) N ;
    - FILLER_1_39 sg13g2_fill_8 + PLACED ( 149760 3780 ) N ;
END COMPONENTS
END DESIGN
