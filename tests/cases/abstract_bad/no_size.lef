VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;

  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 1 10 1.2 ;
    END
  END VDD
  PIN data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.9 5 10 5.032 ;
    END
  END data
  OBS
    LAYER M4 ;
     RECT  0 0 10 10 ;
  END
END block
END LIBRARY
