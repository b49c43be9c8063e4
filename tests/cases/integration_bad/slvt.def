VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
COMPONENTS 2 ;
    - u_nand NAND2xp33_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2700 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2652 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 5358 2700 ) N ;
END PINS
NETS 4 ;
    - a ( PIN a ) ( u_nand A ) + USE SIGNAL ;
    - b ( PIN b ) ( u_nand B ) + USE SIGNAL ;
    - n1 ( u_nand Y ) ( u_inv A ) + USE SIGNAL ;
    - y ( PIN y ) ( u_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
