VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 15000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + FIXED ( 0 15000 ) N ;
END PINS
END DESIGN
