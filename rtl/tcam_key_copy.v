module tcam_key_copy (
  input pipe_clk,
  input pipe_rst_n,
  input test_enable,
  input search_valid,
  input [95:0] search_key,
  input slot_valid,
  input [2:0] slot_target,
  input [10:0] slot_addr,
  input slot_sel,
  output reg valid_q,
  output reg [95:0] key_q,
  output reg wr_valid_q,
  output reg [2:0] wr_target_q,
  output reg [10:0] wr_addr_q,
  output reg wr_sel_q
);

  wire key_clk;

  tcam_clock_gate u_gate_key (.clk(pipe_clk), .enable(search_valid), .test_enable(test_enable), .gated_clk(key_clk));

  (* keep *)
  always @(posedge key_clk)
    key_q <= search_key;

  (* keep *)
  always @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      valid_q <= 1'b0;
      wr_valid_q <= 1'b0;
    end else begin
      valid_q <= search_valid;
      wr_valid_q <= slot_valid;
    end
  end

  (* keep *)
  always @(posedge pipe_clk) begin
    wr_target_q <= slot_target;
    wr_addr_q <= slot_addr;
    wr_sel_q <= slot_sel;
  end

endmodule
