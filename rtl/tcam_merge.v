module tcam_merge (
  input pipe_clk,
  input pipe_rst_n,
  input pipe_rst_port_n,
  input action_valid,
  input action_clear,
  input [8:0] action_addr,
  input action_sel,
`ifdef TCAM_B1
  input enable_write,
`endif
  input [3:0] part_valid,
  input [3:0] part_hit,
  input [35:0] part_index,
  output reg lookup_valid_q,
  output reg lookup_hit_q,
  output reg [10:0] lookup_index_q,
  output reg [7:0] ram_enable_q,
  output reg ram_write_q,
  output reg [7:0] ram_addr_q,
  output reg [3:0] write_clear_q,
  output reg [3:0] write_sel_q
);

  // action slot delay, edges 3 to 7
  reg [4:0] slot_valid_q;
  reg [4:0] slot_clear_q;
  reg [44:0] slot_addr_q;
  reg [4:0] slot_sel_q;

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n)
      slot_valid_q <= 5'd0;
    else
      slot_valid_q <= {slot_valid_q[3:0], action_valid};
  end

  always @(posedge pipe_clk) begin
    slot_clear_q <= {slot_clear_q[3:0], action_clear};
    slot_addr_q <= {slot_addr_q[35:0], action_addr};
    slot_sel_q <= {slot_sel_q[3:0], action_sel};
  end

  wire slot_valid = slot_valid_q[4];
  wire slot_clear = slot_clear_q[4];
  wire [8:0] slot_addr = slot_addr_q[44:36];

`ifdef TCAM_B1
  // enable slot delay, edges 3 to 7
  reg [4:0] slot_enable_q;

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n)
      slot_enable_q <= 5'd0;
    else
      slot_enable_q <= {slot_enable_q[3:0], enable_write};
  end

  // partition enables
  // They change at the M0 edge of their slot, which is the edge that merges
  // the hits of the keys on either side of it.
  reg [3:0] part_enable_q;

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n)
      part_enable_q <= 4'hf;
    else if (slot_enable_q[4])
      part_enable_q <= slot_addr[3:0];
  end

  wire [3:0] merge_hit = part_hit & part_enable_q;
`else
  wire [3:0] merge_hit = part_hit;
`endif

  // lowest partition with a hit
  reg [1:0] winner;

  always @* begin
    if (merge_hit[0])
      winner = 2'd0;
    else if (merge_hit[1])
      winner = 2'd1;
    else if (merge_hit[2])
      winner = 2'd2;
    else
      winner = 2'd3;
  end

  wire hit = |merge_hit;
  wire [8:0] local_index = part_index[9*winner +: 9];

  // action memory controls
  // Memory m holds half m[0] of partition m[2:1]. An action row writes one
  // half in all partitions, a clear writes all eight.
  wire [7:0] lookup_enable = {8{hit}} & (8'd1 << {winner, local_index[8]});
  wire [7:0] write_enable = slot_clear ? 8'hff : (slot_addr[8] ? 8'haa : 8'h55);

  // m0 register
  always @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      lookup_valid_q <= 1'b0;
      lookup_hit_q <= 1'b0;
      ram_write_q <= 1'b0;
      ram_enable_q <= 8'd0;
    end else begin
      lookup_valid_q <= part_valid[0];
      lookup_hit_q <= hit;
      ram_write_q <= slot_valid;
      ram_enable_q <= slot_valid ? write_enable : lookup_enable;
    end
  end

  always @(posedge pipe_clk) begin
    lookup_index_q <= {winner, local_index};
    ram_addr_q <= slot_valid ? slot_addr[7:0] : local_index[7:0];
  end

  // One copy of the write select and clear for each partition's pair of
  // action memories, because a single register would drive 512 wd_in pins.
  always @(posedge pipe_clk) begin
    write_clear_q <= {4{slot_clear}};
    write_sel_q <= {4{slot_sel_q[4]}};
  end

  // partition and slot checks
  always @(posedge pipe_clk) begin
    if (pipe_rst_port_n && pipe_rst_n) begin
      assert (part_valid == {4{part_valid[0]}});
      assert (!(slot_valid && part_valid[0]));
      assert (part_valid[0] || part_hit == 4'd0);
    end
  end

endmodule
