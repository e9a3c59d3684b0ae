VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caramel_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3040000 3040000 ) ;
COMPONENTS 2 ;
    - u_lvds_rx lvds_rx + FIRM ( 1170240 362880 ) N ;
    - u_rx/u_lane\[4\]/_0042_ sg13g2_inv_1 + PLACED ( 1500000 690000 ) N ;
END COMPONENTS
END DESIGN
