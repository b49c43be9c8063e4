VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mda_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN mda_slice 0 0 ;
  SIZE 30.024 BY 40.128 ;
  SYMMETRY X Y ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 29.624 20.004 30.024 20.028 ;
    END
  END core_clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.624 20.196 30.024 20.220 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.624 20.388 30.024 20.412 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.000 10.000 29.000 10.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.000 30.000 29.000 30.288 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 30.024 40.128 ;
    LAYER M2 ;
      RECT 0 0 30.024 40.128 ;
    LAYER M3 ;
      RECT 0 0 30.024 40.128 ;
    LAYER M4 ;
      RECT 0 0 29.524 40.128 ;
    LAYER M5 ;
      RECT 0 0 29.524 40.128 ;
    LAYER M6 ;
      RECT 0 0 29.524 40.128 ;
  END
END mda_slice

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN INVx1_ASAP7_75t_SL 0 0 ;
  SIZE 0.162 BY 0.27 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.072 0.063 0.090 0.207 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.126 0.063 0.144 0.207 ;
    END
  END Y
END INVx1_ASAP7_75t_SL

END LIBRARY
