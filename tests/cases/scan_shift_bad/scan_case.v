module scan_case (core_clk,
    tod_clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input tod_clk;
 input scan_en;
 input data_in;
 output data_out;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire c0;
 wire c1;
 wire d0;
 wire d1;
 wire gated;
 wire logic_out;
 wire loose;
 wire tie;

 // chain 0: whole, three flops behind a clock gate
 ICGx1_ASAP7_75t_R gate (.CLK(core_clk),
    .ENA(data_in),
    .SE(scan_en),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R a_first (.CLK(gated),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0));
 SDFHx1_ASAP7_75t_L a_second (.CLK(gated),
    .D(data_in),
    .SE(scan_en),
    .SI(a0),
    .QN(a1));
 SDFHx2_ASAP7_75t_R a_third (.CLK(core_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(a1),
    .QN(a2));
 BUFx2_ASAP7_75t_R a_out (.A(a2),
    .Y(scan_out[0]));

 // chain 1: broken, its second flop shifts in a tie cell
 TIELOx1_ASAP7_75t_R tie_low (.L(tie));
 SDFHx1_ASAP7_75t_R b_first (.CLK(core_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0));
 SDFHx1_ASAP7_75t_R b_second (.CLK(core_clk),
    .D(b0),
    .SE(scan_en),
    .SI(tie),
    .QN(b1));
 BUFx2_ASAP7_75t_R b_out (.A(b1),
    .Y(scan_out[1]));

 // chain 2: mixes the two clocks
 SDFHx1_ASAP7_75t_R c_first (.CLK(core_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(c0));
 SDFHx1_ASAP7_75t_R c_second (.CLK(tod_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(c0),
    .QN(c1));
 BUFx2_ASAP7_75t_R c_out (.A(c1),
    .Y(scan_out[2]));

 // chain 3: whole, but its second flop has its scan enable tied low
 SDFHx1_ASAP7_75t_R d_first (.CLK(core_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(d0));
 SDFHx1_ASAP7_75t_R d_second (.CLK(core_clk),
    .D(data_in),
    .SE(tie),
    .SI(d0),
    .QN(d1));
 INVx1_ASAP7_75t_R d_out (.A(d1),
    .Y(scan_out[3]));

 // a scan flop on no chain
 SDFHx1_ASAP7_75t_R e_alone (.CLK(core_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(data_in),
    .QN(loose));
 AND2x2_ASAP7_75t_R e_logic (.A(loose),
    .B(b1),
    .Y(logic_out));
 BUFx2_ASAP7_75t_R e_out (.A(logic_out),
    .Y(data_out));
endmodule
