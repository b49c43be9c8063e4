module vt_case (a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_X u_inv (.A(n1), .Y(y));
endmodule
