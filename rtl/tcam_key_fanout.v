module tcam_key_fanout (
  input pipe_clk,
  input pipe_rst_n,
  input pipe_rst_port_n,
  input test_enable,
  input search_valid,
  input [95:0] search_key,
  input slot_valid,
  input [2:0] slot_target,
  input [12:0] slot_addr,
  input slot_sel,
  input [1:0] hold_load,
  output [3:0] part_valid,
  output [383:0] part_key,
  output [127:0] part_wr_ram,
  output [23:0] part_wr_row,
  output [7:0] part_wr_mask,
  output [3:0] part_wr_sel,
  output reg action_valid_q,
  output reg action_clear_q,
  output reg [8:0] action_addr_q,
`ifdef TCAM_B1
  output reg enable_write_q,
`endif
  output reg action_sel_q
);

  localparam [2:0] TARGET_MATCH = 3'd0;
  localparam [2:0] TARGET_MASK = 3'd1;
  localparam [2:0] TARGET_ACTION = 3'd2;
  localparam [2:0] TARGET_CLEAR = 3'd5;
`ifdef TCAM_B1
  localparam [2:0] TARGET_ENABLE = 3'd6;
`endif

  // partition slot decode
  // Only clears of rows below 64 reach the match memories.
  wire match_write = slot_valid && slot_target == TARGET_MATCH;
  wire mask_write = slot_valid && slot_target == TARGET_MASK;
  wire clear_write = slot_valid && slot_target == TARGET_CLEAR && slot_addr[7:6] == 2'd0;
  wire action_write = slot_valid && (slot_target == TARGET_ACTION || slot_target == TARGET_CLEAR);
  wire [3:0] part_select = 4'd1 << slot_addr[12:11];
  wire [3:0] part_match = {4{match_write}} & part_select;
  wire [3:0] part_mask = {4{mask_write}} & part_select;

  // One copy stands next to each partition. Synthesis must keep all four
  // and not merge them into one register with four times the load.
  tcam_key_copy u_copy0 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_rst_n),
    .test_enable(test_enable),
    .search_valid(search_valid),
    .search_key(search_key),
    .slot_match(part_match[0]),
    .slot_mask(part_mask[0]),
    .slot_clear(clear_write),
    .slot_addr(slot_addr[10:0]),
    .slot_sel(slot_sel),
    .valid_q(part_valid[0]),
    .key_q(part_key[95:0]),
    .wr_ram_q(part_wr_ram[31:0]),
    .wr_row_q(part_wr_row[5:0]),
    .wr_mask_q(part_wr_mask[1:0]),
    .wr_sel_q(part_wr_sel[0])
  );

  tcam_key_copy u_copy1 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_rst_n),
    .test_enable(test_enable),
    .search_valid(search_valid),
    .search_key(search_key),
    .slot_match(part_match[1]),
    .slot_mask(part_mask[1]),
    .slot_clear(clear_write),
    .slot_addr(slot_addr[10:0]),
    .slot_sel(slot_sel),
    .valid_q(part_valid[1]),
    .key_q(part_key[191:96]),
    .wr_ram_q(part_wr_ram[63:32]),
    .wr_row_q(part_wr_row[11:6]),
    .wr_mask_q(part_wr_mask[3:2]),
    .wr_sel_q(part_wr_sel[1])
  );

  tcam_key_copy u_copy2 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_rst_n),
    .test_enable(test_enable),
    .search_valid(search_valid),
    .search_key(search_key),
    .slot_match(part_match[2]),
    .slot_mask(part_mask[2]),
    .slot_clear(clear_write),
    .slot_addr(slot_addr[10:0]),
    .slot_sel(slot_sel),
    .valid_q(part_valid[2]),
    .key_q(part_key[287:192]),
    .wr_ram_q(part_wr_ram[95:64]),
    .wr_row_q(part_wr_row[17:12]),
    .wr_mask_q(part_wr_mask[5:4]),
    .wr_sel_q(part_wr_sel[2])
  );

  tcam_key_copy u_copy3 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_rst_n),
    .test_enable(test_enable),
    .search_valid(search_valid),
    .search_key(search_key),
    .slot_match(part_match[3]),
    .slot_mask(part_mask[3]),
    .slot_clear(clear_write),
    .slot_addr(slot_addr[10:0]),
    .slot_sel(slot_sel),
    .valid_q(part_valid[3]),
    .key_q(part_key[383:288]),
    .wr_ram_q(part_wr_ram[127:96]),
    .wr_row_q(part_wr_row[23:18]),
    .wr_mask_q(part_wr_mask[7:6]),
    .wr_sel_q(part_wr_sel[3])
  );

  // action slot
  always @(posedge pipe_clk) begin
    if (!pipe_rst_n)
      action_valid_q <= 1'b0;
    else
      action_valid_q <= action_write;
  end

`ifdef TCAM_B1
  // partition enable slot
  always @(posedge pipe_clk) begin
    if (!pipe_rst_n)
      enable_write_q <= 1'b0;
    else
      enable_write_q <= slot_valid && slot_target == TARGET_ENABLE;
  end

`endif
  always @(posedge pipe_clk) begin
    action_clear_q <= slot_target == TARGET_CLEAR;
    action_addr_q <= slot_addr[8:0];
    action_sel_q <= slot_sel;
  end

  // partition write rule
  // A partition writes a memory at the second edge after it takes a slot from
  // these registers and a valid mask at the fourth, from a holding register on
  // a two-cycle path. That register must not load at the write edge or the
  // edge before, and no slot holds a key and a write at once.
  reg [3:0] part_writes;
  reg [1:0] ram_uses;
  reg [1:0] mask_uses;
  integer part;

  always @* begin
    part_writes = 4'd0;
    ram_uses = 2'd0;
    mask_uses = 2'd0;
    for (part = 0; part < 4; part = part + 1) begin
      if (part_wr_ram[32*part +: 32] != 32'd0)
        ram_uses[part_wr_sel[part]] = 1'b1;
      if (part_wr_mask[2*part +: 2] != 2'd0)
        mask_uses[part_wr_sel[part]] = 1'b1;
      part_writes[part] = part_wr_ram[32*part +: 32] != 32'd0 || part_wr_mask[2*part +: 2] != 2'd0;
    end
  end

  wire checks_on = pipe_rst_port_n && pipe_rst_n;
  reg [1:0] ram_uses_q;
  reg [1:0] mask_uses_1_q;
  reg [1:0] mask_uses_2_q;
  reg [1:0] mask_uses_3_q;

  always @(posedge pipe_clk) begin
    ram_uses_q <= checks_on ? ram_uses : 2'd0;
    mask_uses_1_q <= checks_on ? mask_uses : 2'd0;
    mask_uses_2_q <= mask_uses_1_q;
    mask_uses_3_q <= mask_uses_2_q;
  end

  always @(posedge pipe_clk) begin
    if (checks_on) begin
      assert ((part_valid & part_writes) == 4'd0);
      assert ((ram_uses & hold_load) == 2'd0);
      assert ((ram_uses_q & hold_load) == 2'd0);
      assert ((mask_uses_2_q & hold_load) == 2'd0);
      assert ((mask_uses_3_q & hold_load) == 2'd0);
    end
  end

endmodule
