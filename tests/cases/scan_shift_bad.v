// Two chains of three scan flops. In chain 1 the middle flop has its scan
// enable tied low, so it loads its data input while the chain shifts, and the
// shift simulation must fail that chain alone.
module scan_case (clock, data, scan_en, test_mode, scan_in, scan_out);
 input clock;
 input data;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clock;
 wire a0_n;
 wire a0;
 wire a1_n;
 wire a1;
 wire a2_n;
 wire b0_n;
 wire b1_n;
 wire b2_n;

 ICGx1_ASAP7_75t_R gate (.CLK(clock),
    .ENA(1'b0),
    .SE(test_mode),
    .GCLK(gated_clock));

 SDFHx1_ASAP7_75t_R a0_reg (.CLK(gated_clock),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0_n));
 INVx1_ASAP7_75t_R a0_inv (.A(a0_n),
    .Y(a0));
 SDFHx1_ASAP7_75t_L a1_reg (.CLK(gated_clock),
    .D(data),
    .SE(scan_en),
    .SI(a0),
    .QN(a1_n));
 BUFx2_ASAP7_75t_SL a1_buf (.A(a1_n),
    .Y(a1));
 SDFHx1_ASAP7_75t_R a2_reg (.CLK(clock),
    .D(data),
    .SE(scan_en),
    .SI(a1),
    .QN(a2_n));
 assign scan_out[0] = a2_n;

 SDFHx1_ASAP7_75t_R b0_reg (.CLK(clock),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0_n));
 SDFHx1_ASAP7_75t_R b1_reg (.CLK(clock),
    .D(data),
    .SE(1'b0),
    .SI(b0_n),
    .QN(b1_n));
 SDFHx1_ASAP7_75t_R b2_reg (.CLK(clock),
    .D(data),
    .SE(scan_en),
    .SI(b1_n),
    .QN(b2_n));
 BUFx2_ASAP7_75t_R out1_buf (.A(b2_n),
    .Y(scan_out[1]));
endmodule
