# A small placed design of evp with two faults: the repair buffer rebuffer3
# has a master that the library does not have, and extra_7 has a name of no
# known origin.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 5 ;
    - u_gather.row_column\[0\]$_DFF_P_ sg13g2_sdfrbp_1 + PLACED ( 10080 11340 ) N ;
    - rebuffer2 sg13g2_buf_2 + PLACED ( 60000 11340 ) N ;
    - rebuffer3 sg13g2_buf_32 + PLACED ( 120000 15120 ) FS ;
    - u_gather._0101_ sg13g2_nand2_1 + PLACED ( 180000 11340 ) N ;
    - extra_7 sg13g2_inv_1 + PLACED ( 180000 15120 ) FS ;
END COMPONENTS
PINS 1 ;
    - adc_strobe + NET adc_strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 11520 360 ) N ;
END PINS
NETS 3 ;
    - adc_strobe ( PIN adc_strobe ) ( u_gather._0101_ B ) + USE SIGNAL ;
    - u_gather.row_column\[0\] ( u_gather.row_column\[0\]$_DFF_P_ Q ) ( rebuffer2 A ) + USE SIGNAL ;
    - net12 ( rebuffer2 X ) ( rebuffer3 A ) ( u_gather._0101_ A ) ( extra_7 A ) + USE SIGNAL ;
END NETS
END DESIGN
