# Abstract with five faults: SIZE taller than the die, adc_data[1] left
# out, VSS on Metal5, a TopMetal2 strap and a Metal2 obstruction over the
# south pins.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO evp
  FOREIGN evp 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 32 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT 0 15 0.72 15.2 ;
    END
  END core_clk
  PIN adc_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 5 0 5.2 0.72 ;
    END
  END adc_strobe
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 10 0 10.2 0.72 ;
    END
  END adc_data[0]
  PIN adc_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 20 0 20.2 0.72 ;
    END
  END adc_data[2]
  PIN adc_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 25 0 25.2 0.72 ;
    END
  END adc_data[3]
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 10 31.28 10.2 32 ;
    END
  END m_axis_tready
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 15 31.28 15.2 32 ;
    END
  END m_axis_tvalid
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 20 31.28 20.2 32 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 25 31.28 25.2 32 ;
    END
  END m_axis_tdata[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 8 2 11.6 30 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT 2 20 38 22 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 40 32 ;
    LAYER Metal2 ;
      RECT 0 0 40 31 ;
    LAYER Metal3 ;
      RECT 0.93 0 40 32 ;
    LAYER Metal4 ;
      RECT 0 0 40 32 ;
    LAYER Metal5 ;
      RECT 0 0 40 32 ;
    LAYER TopMetal2 ;
      RECT 14 2 24 30 ;
  END
END evp

END LIBRARY
