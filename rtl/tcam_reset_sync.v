module tcam_reset_sync (
  input clk,
  input rst_n_in,
  input test_mode,
  output rst_n_out
);

  wire rst_n_sync;

  tcam_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(rst_n_sync)
  );

  // test mode bypass
  // The bypass is built from kit cells so that synthesis can't merge the raw
  // reset into the logic behind it, where it would reach every register in
  // functional mode too.
  wire functional;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(functional),
    .B2(rst_n_sync),
    .Y(rst_n_out)
  );

endmodule
