// The result register of rtl/tcam_result.v with res_valid left out of the
// reset branch, so res_valid stays unknown through reset.
module tcam_result (
  input pipe_clk,
  input pipe_rst_n,
  input result_valid,
  input result_hit,
  input [10:0] result_index,
  input [63:0] result_action,
  output reg res_valid,
  output reg res_hit,
  output reg [10:0] res_index,
  output reg [63:0] res_action
);

  wire found = result_valid && result_hit;

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      res_hit <= 1'b0;
      res_index <= 11'd0;
      res_action <= 64'd0;
    end else begin
      res_valid <= result_valid;
      res_hit <= found;
      res_index <= found ? result_index : 11'd0;
      res_action <= found ? result_action : 64'd0;
    end
  end

endmodule
