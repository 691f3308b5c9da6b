// Two chain links from holding registers into mask registers. The second
// mask register is clocked through four buffers, so its link misses hold at
// FF once it is timed as one cycle.
module tcam_part (pipe_clk, scan_en, test_mode, scan_in, key_valid, scan_out);
 input pipe_clk;
 input scan_en;
 input test_mode;
 input scan_in;
 input key_valid;
 output scan_out;

 wire hold0_n;
 wire mask_a_n;
 wire hold1_n;
 wire late_clk_1;
 wire late_clk_2;
 wire late_clk_3;
 wire late_clk_4;

 SDFHx1_ASAP7_75t_R hold0_q_reg (.CLK(pipe_clk),
    .D(key_valid),
    .SE(scan_en),
    .SI(scan_in),
    .QN(hold0_n));
 SDFHx1_ASAP7_75t_R mask_a_q_reg (.CLK(pipe_clk),
    .D(key_valid),
    .SE(scan_en),
    .SI(hold0_n),
    .QN(mask_a_n));
 SDFHx1_ASAP7_75t_R hold1_q_reg (.CLK(pipe_clk),
    .D(key_valid),
    .SE(scan_en),
    .SI(mask_a_n),
    .QN(hold1_n));
 BUFx2_ASAP7_75t_R late_clk_buf_1 (.A(pipe_clk),
    .Y(late_clk_1));
 BUFx2_ASAP7_75t_R late_clk_buf_2 (.A(late_clk_1),
    .Y(late_clk_2));
 BUFx2_ASAP7_75t_R late_clk_buf_3 (.A(late_clk_2),
    .Y(late_clk_3));
 BUFx2_ASAP7_75t_R late_clk_buf_4 (.A(late_clk_3),
    .Y(late_clk_4));
 SDFHx1_ASAP7_75t_R mask_b_q_reg (.CLK(late_clk_4),
    .D(key_valid),
    .SE(scan_en),
    .SI(hold1_n),
    .QN(scan_out));
endmodule
