module tcam_key_copy (
  input pipe_clk,
  input pipe_rst_n,
  input test_enable,
  input search_valid,
  input [95:0] search_key,
  input slot_match,
  input slot_mask,
  input slot_clear,
  input [10:0] slot_addr,
  input slot_sel,
  output reg valid_q,
  output reg [95:0] key_q,
  output reg [31:0] wr_ram_q,
  output reg [5:0] wr_row_q,
  output reg [1:0] wr_mask_q,
  output reg wr_sel_q
);

  wire key_clk;

  tcam_clock_gate u_gate_key (.clk(pipe_clk), .enable(search_valid), .test_enable(test_enable), .gated_clk(key_clk));

  (* keep *)
  always @(posedge key_clk)
    key_q <= search_key;

  // write enables by memory
  // Memory 2s+h holds slice s, half h, so address bits [10:6] select it.
  wire [31:0] ram_select = 32'd1 << slot_addr[10:6];
  wire [31:0] ram_write = {32{slot_clear}} | ({32{slot_match}} & ram_select);
  wire [1:0] mask_write = {slot_mask && slot_addr[6], slot_mask && !slot_addr[6]};

  (* keep *)
  always @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      valid_q <= 1'b0;
      wr_ram_q <= 32'd0;
      wr_mask_q <= 2'd0;
    end else begin
      valid_q <= search_valid;
      wr_ram_q <= ram_write;
      wr_mask_q <= mask_write;
    end
  end

  (* keep *)
  always @(posedge pipe_clk) begin
    wr_row_q <= slot_addr[5:0];
    wr_sel_q <= slot_sel;
  end

endmodule
