# Two faults on an otherwise sound floorplan of evp: the second offset bank
# faces north (R0), and adc_data[767] sits on the north edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2688000 1791720 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5558 BY 1 STEP 480 0 ;
ROW ROW_467_5 CoreSite 1603680 1776600 FS DO 599 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_correction.u_linearity_bank0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 10080 1659420 ) N ;
    - u_correction.u_linearity_bank1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 10080 1481760 ) N ;
    - u_correction.u_linearity_bank2.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 10080 1338120 ) N ;
    - u_correction.u_linearity_bank3.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 10080 1160460 ) FS ;
    - u_correction.u_uniformity_bank0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1893440 1659420 ) N ;
    - u_correction.u_uniformity_bank1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1893440 1481760 ) FS ;
    - u_correction.u_uniformity_bank2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1893440 1338120 ) N ;
    - u_correction.u_uniformity_bank3.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1893440 1160460 ) FS ;
    - u_event_fifo.u_fifo_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 898560 1640520 ) N ;
    - u_event_fifo.u_fifo_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 898560 1443960 ) FS ;
END COMPONENTS
PINS 6 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 12000 360 ) N ;
    - adc_data[767] + NET adc_data[767] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2676000 1791360 ) S ;
    - s_axil_awaddr[0] + NET s_axil_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 617760 1791360 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1877280 1791360 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1100820 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 899220 ) N ;
END PINS
END DESIGN
