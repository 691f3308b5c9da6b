// Four partitions under a top with two faults. The key path from key_q_reg to
// u_part0 runs through eight delay cells, more than one pipe period at SS, and
// res_q_reg takes u_part1's output on a clock four buffers late, so that path
// misses hold.
module tcam_top (pipe_clk, key_valid, res_valid);
 input pipe_clk;
 input key_valid;
 output [3:0] res_valid;

 wire key_n;
 wire key_1;
 wire key_2;
 wire key_3;
 wire key_4;
 wire key_5;
 wire key_6;
 wire key_7;
 wire key_far;
 wire clock_1;
 wire clock_2;
 wire clock_3;
 wire clock_late;
 wire part1_valid;

 DFFHQNx1_ASAP7_75t_R key_q_reg (.CLK(pipe_clk),
    .D(key_valid),
    .QN(key_n));
 HB4xp67_ASAP7_75t_R key_delay1 (.A(key_n),
    .Y(key_1));
 HB4xp67_ASAP7_75t_R key_delay2 (.A(key_1),
    .Y(key_2));
 HB4xp67_ASAP7_75t_R key_delay3 (.A(key_2),
    .Y(key_3));
 HB4xp67_ASAP7_75t_R key_delay4 (.A(key_3),
    .Y(key_4));
 HB4xp67_ASAP7_75t_R key_delay5 (.A(key_4),
    .Y(key_5));
 HB4xp67_ASAP7_75t_R key_delay6 (.A(key_5),
    .Y(key_6));
 HB4xp67_ASAP7_75t_R key_delay7 (.A(key_6),
    .Y(key_7));
 HB4xp67_ASAP7_75t_R key_delay8 (.A(key_7),
    .Y(key_far));

 BUFx2_ASAP7_75t_R clock_buf1 (.A(pipe_clk),
    .Y(clock_1));
 BUFx2_ASAP7_75t_R clock_buf2 (.A(clock_1),
    .Y(clock_2));
 BUFx2_ASAP7_75t_R clock_buf3 (.A(clock_2),
    .Y(clock_3));
 BUFx2_ASAP7_75t_R clock_buf4 (.A(clock_3),
    .Y(clock_late));
 DFFHQNx1_ASAP7_75t_R res_q_reg (.CLK(clock_late),
    .D(part1_valid),
    .QN(res_valid[1]));

 tcam_part u_part0 (.pipe_clk(pipe_clk),
    .key_valid(key_far),
    .res_valid(res_valid[0]));
 tcam_part u_part1 (.pipe_clk(pipe_clk),
    .key_valid(key_n),
    .res_valid(part1_valid));
 tcam_part u_part2 (.pipe_clk(pipe_clk),
    .key_valid(key_n),
    .res_valid(res_valid[2]));
 tcam_part u_part3 (.pipe_clk(pipe_clk),
    .key_valid(key_n),
    .res_valid(res_valid[3]));
endmodule
