// One chain of one scan flop, and a second scan flop whose scan input is
// tied, so it is on no chain. The chain trace must refuse the netlist, and
// accept it when that flop's name is allowed.
module scan_unchained (clock, data, scan_en, scan_in, scan_out);
 input clock;
 input data;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire tie;
 wire a_n;
 wire b_n;

 TIELOx1_ASAP7_75t_R tie_cell (.L(tie));
 SDFHx1_ASAP7_75t_R a_reg (.CLK(clock),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a_n));
 INVx1_ASAP7_75t_R a_inv (.A(a_n),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R loose_reg (.CLK(clock),
    .D(data),
    .SE(tie),
    .SI(tie),
    .QN(b_n));
endmodule
