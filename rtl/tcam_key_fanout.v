module tcam_key_fanout (
  input pipe_clk,
  input pipe_rst_n,
  input test_enable,
  input search_valid,
  input [95:0] search_key,
  input slot_valid,
  input [2:0] slot_target,
  input [12:0] slot_addr,
  input slot_sel,
  output [3:0] part_valid,
  output [383:0] part_key,
  output [3:0] part_wr_valid,
  output [11:0] part_wr_target,
  output [43:0] part_wr_addr,
  output [3:0] part_wr_sel,
  output reg action_valid_q,
  output reg action_clear_q,
  output reg [8:0] action_addr_q,
  output reg action_sel_q
);

  localparam [2:0] TARGET_MATCH = 3'd0;
  localparam [2:0] TARGET_MASK = 3'd1;
  localparam [2:0] TARGET_ACTION = 3'd2;
  localparam [2:0] TARGET_CLEAR = 3'd5;

  // partition slot decode
  wire row_write = slot_valid && (slot_target == TARGET_MATCH || slot_target == TARGET_MASK);
  wire clear_write = slot_valid && slot_target == TARGET_CLEAR;
  wire action_write = slot_valid && (slot_target == TARGET_ACTION || slot_target == TARGET_CLEAR);
  wire [3:0] part_write = ({4{row_write}} & (4'd1 << slot_addr[12:11])) | {4{clear_write}};

  // One copy stands next to each partition. Synthesis must keep all four
  // and not merge them into one register with four times the load.
  tcam_key_copy u_copy0 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_rst_n),
    .test_enable(test_enable),
    .search_valid(search_valid),
    .search_key(search_key),
    .slot_valid(part_write[0]),
    .slot_target(slot_target),
    .slot_addr(slot_addr[10:0]),
    .slot_sel(slot_sel),
    .valid_q(part_valid[0]),
    .key_q(part_key[95:0]),
    .wr_valid_q(part_wr_valid[0]),
    .wr_target_q(part_wr_target[2:0]),
    .wr_addr_q(part_wr_addr[10:0]),
    .wr_sel_q(part_wr_sel[0])
  );

  tcam_key_copy u_copy1 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_rst_n),
    .test_enable(test_enable),
    .search_valid(search_valid),
    .search_key(search_key),
    .slot_valid(part_write[1]),
    .slot_target(slot_target),
    .slot_addr(slot_addr[10:0]),
    .slot_sel(slot_sel),
    .valid_q(part_valid[1]),
    .key_q(part_key[191:96]),
    .wr_valid_q(part_wr_valid[1]),
    .wr_target_q(part_wr_target[5:3]),
    .wr_addr_q(part_wr_addr[21:11]),
    .wr_sel_q(part_wr_sel[1])
  );

  tcam_key_copy u_copy2 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_rst_n),
    .test_enable(test_enable),
    .search_valid(search_valid),
    .search_key(search_key),
    .slot_valid(part_write[2]),
    .slot_target(slot_target),
    .slot_addr(slot_addr[10:0]),
    .slot_sel(slot_sel),
    .valid_q(part_valid[2]),
    .key_q(part_key[287:192]),
    .wr_valid_q(part_wr_valid[2]),
    .wr_target_q(part_wr_target[8:6]),
    .wr_addr_q(part_wr_addr[32:22]),
    .wr_sel_q(part_wr_sel[2])
  );

  tcam_key_copy u_copy3 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_rst_n),
    .test_enable(test_enable),
    .search_valid(search_valid),
    .search_key(search_key),
    .slot_valid(part_write[3]),
    .slot_target(slot_target),
    .slot_addr(slot_addr[10:0]),
    .slot_sel(slot_sel),
    .valid_q(part_valid[3]),
    .key_q(part_key[383:288]),
    .wr_valid_q(part_wr_valid[3]),
    .wr_target_q(part_wr_target[11:9]),
    .wr_addr_q(part_wr_addr[43:33]),
    .wr_sel_q(part_wr_sel[3])
  );

  // action slot
  always @(posedge pipe_clk) begin
    if (!pipe_rst_n)
      action_valid_q <= 1'b0;
    else
      action_valid_q <= action_write;
  end

  always @(posedge pipe_clk) begin
    action_clear_q <= slot_target == TARGET_CLEAR;
    action_addr_q <= slot_addr[8:0];
    action_sel_q <= slot_sel;
  end

endmodule
