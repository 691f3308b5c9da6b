module tcam_key_input (
  input pipe_clk,
  input pipe_rst_n,
  input key_valid,
  input [103:0] key_data,
  output reg valid_q,
  output reg [103:0] key_q
);

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= key_valid;
  end

  always @(posedge pipe_clk)
    key_q <= key_data;

endmodule
