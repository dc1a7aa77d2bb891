VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 83 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 83 BY 1 STEP 480 0 ;
TRACKS X 480 DO 125 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal2 ;
GCELLGRID X 0 DO 9 STEP 7200 ;
VIAS 1 ;
    - via_grid + VIARULE ViaGen12 + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 10 50 50 10 ;
END VIAS
COMPONENTS 3 ;
    - u_fifo.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 18900 ) N ;
    - u_regs.state_reg sg13g2_dfrbpq_1 + SOURCE TIMING + PLACED ( 10560 11340 ) N ;
    - u_regs.next_state sg13g2_nand2_1 + PLACED ( 20160 15120 ) FS ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1800 -15000 ) ( 1800 15000 )
        + FIXED ( 50000 20000 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 0 ) ( 150 700 )
        + FIXED ( 11520 360 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -700 -150 ) ( 700 150 )
        + FIXED ( 360 20160 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -700 ) ( 150 0 )
        + FIXED ( 30240 39640 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - adc_data[0] ( PIN adc_data[0] ) ( u_regs.state_reg D ) + USE SIGNAL
      + ROUTED Metal2 ( 11520 360 ) ( * 11500 ) ;
    - core_clk ( PIN core_clk ) ( u_regs.state_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
