VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
NETS 1 ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
