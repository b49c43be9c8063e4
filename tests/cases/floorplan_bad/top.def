VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mda_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80028 160056 ) ;

TRACKS Y 16 DO 2500 STEP 64 LAYER M6 ;

ROW ROW_0 asap7sc7p5t 30024 60048 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 30024 60318 FS DO 370 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- u_slice0 mda_slice + FIXED ( 0 110040 ) N ;
- u_slice1 mda_slice + FIXED ( 50004 110040 ) N ;
- u_slice2 mda_slice + FIXED ( 0 50040 ) N ;
- u_slice3 mda_slice + FIXED ( 50004 50040 ) FN ;
- u_slice4 mda_slice + FIXED ( 0 0 ) N ;
- u_slice5 mda_slice + FIXED ( 50004 0 ) FN ;
- near_slice BUFx2_ASAP7_75t_R + PLACED ( 30510 60048 ) N ;
- slvt_inverter INVx1_ASAP7_75t_SL + PLACED ( 40014 60048 ) N ;
- chain_first SDFHx1_ASAP7_75t_R + PLACED ( 36018 60048 ) N ;
- chain_second SDFHx1_ASAP7_75t_R + PLACED ( 38016 60048 ) N ;
- core_buffer BUFx2_ASAP7_75t_R + PLACED ( 34020 60318 ) FS ;
- axi_buffer BUFx2_ASAP7_75t_R + PLACED ( 42012 60318 ) FS ;
END COMPONENTS

PINS 8 ;
- feed0_valid + NET feed0_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 40008 0 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 40056 160056 ) N ;
- axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 80028 155004 ) N ;
- scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 155004 ) N ;
- scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 155196 ) N ;
- scan_in[1] + NET scan_in_1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M8 ( 0 -20 ) ( 200 20 ) + PLACED ( 0 155388 ) N ;
- scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 155580 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 155772 ) N ;
END PINS

NETS 10 ;
- feed0_valid ( PIN feed0_valid ) ( near_slice A ) ;
- core_clk ( PIN core_clk ) ( core_buffer A ) ( u_slice0 core_clk ) ;
- core_gated ( core_buffer Y ) ( chain_first CLK ) ;
- axi_clk ( PIN axi_clk ) ( axi_buffer A ) ;
- axi_gated ( axi_buffer Y ) ( chain_second CLK ) ;
- scan_in_0 ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) ;
- scan_out_0 ( PIN scan_out[0] ) ( u_slice0 scan_out[0] ) ;
- scan_in_1 ( PIN scan_in[1] ) ( chain_first SI ) ;
- chain_link ( chain_first QN ) ( chain_second SI ) ;
- scan_out_1 ( PIN scan_out[1] ) ( chain_second QN ) ;
END NETS

END DESIGN
