module vt_case (a, y);
  input a;
  output y;

  FILLER_ASAP7_75t_R u_fill ();
  TAPCELL_ASAP7_75t_L u_tap ();
  assign y = a;
endmodule
