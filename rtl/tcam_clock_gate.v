module tcam_clock_gate (
  input clk,
  input enable,
  input test_enable,
  output gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

  // The gated clock rises only with its clock, so its registers load at the
  // rising edge. An inverted clock would load them half a cycle early.
  always @(posedge gated_clk)
    assert (clk);

endmodule
