VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 128628 167130 ) ;
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -50 -16 ) ( 50 16 )
        + FIXED ( 128578 30016 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 3409 ) ( 128628 7121 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 160 + SHAPE STRIPE ( 540 5000 ) ( 128088 5000 ) ;
END SPECIALNETS
NETS 1 ;
    - a ( PIN a )
      + ROUTED M6 ( 100000 30016 ) ( 128578 30016 ) ;
END NETS
END DESIGN
