// A partition of two flops. Its cell names match the hold and mask patterns
// that the flat timing script gives a two-cycle write path.
module tcam_part (pipe_clk, key_valid, res_valid);
 input pipe_clk;
 input key_valid;
 output res_valid;

 wire mask_a_n;

 DFFHQNx1_ASAP7_75t_R mask_a_q_reg (.CLK(pipe_clk),
    .D(key_valid),
    .QN(mask_a_n));
 DFFHQNx1_ASAP7_75t_R hold0_q_reg (.CLK(pipe_clk),
    .D(mask_a_n),
    .QN(res_valid));
endmodule
