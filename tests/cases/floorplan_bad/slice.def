VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mda_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30024 40128 ) ;

COMPONENTS 3 ;
- cell_a BUFx2_ASAP7_75t_R + PLACED ( 1026 1080 ) N ;
- cell_b BUFx2_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
- tap_a TAPCELL_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
END COMPONENTS

END DESIGN
