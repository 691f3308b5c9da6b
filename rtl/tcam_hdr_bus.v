module tcam_hdr_bus (
  input pipe_clk,
  input [519:0] hdr_in,
  output [519:0] hdr_out
);

  // no reset and no enable, so the bus also runs in reset
  reg [519:0] hdr_stage1_q;
  reg [519:0] hdr_stage2_q;

  always @(posedge pipe_clk) begin
    hdr_stage1_q <= hdr_in;
    hdr_stage2_q <= hdr_stage1_q;
  end

  assign hdr_out = hdr_stage2_q;

endmodule
