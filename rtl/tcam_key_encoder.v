module tcam_key_encoder (
  input pipe_clk,
  input pipe_rst_n,
  input pipe_rst_port_n,
  input test_enable,
  input key_valid,
  input [103:0] key_data,
  input wr_issue,
  input [2:0] wr_target,
  input [12:0] wr_addr,
  input wr_sel,
  input [191:0] entry_data0,
  input [191:0] entry_data1,
  input [1:0] hold_load,
  output reg search_valid_q,
  output reg [95:0] search_key_q,
  output reg slot_valid_q,
  output reg [2:0] slot_target_q,
  output reg [12:0] slot_addr_q,
  output reg slot_sel_q
);

  localparam [2:0] TARGET_BOUNDARY = 3'd3;
  localparam [2:0] TARGET_COMMIT = 3'd4;

  // boundary writes and commits
  wire boundary_write = wr_issue && wr_target == TARGET_BOUNDARY;
  wire commit_write = wr_issue && wr_target == TARGET_COMMIT;
  wire [191:0] boundary_data = wr_sel ? entry_data1 : entry_data0;

  // Banks are indexed {bank, port} as in the row address. They reset to zero
  // behind clock gates, so reset opens every gate.
  wire [3:0] bank_load = {4{boundary_write}} & (4'd1 << wr_addr[1:0]);
  wire [3:0] bank_enable = bank_load | {4{!pipe_rst_n}};

  // boundary banks
  wire bank0_dst_clk;
  wire bank0_src_clk;
  wire bank1_dst_clk;
  wire bank1_src_clk;
  reg [191:0] bank0_dst_q;
  reg [191:0] bank0_src_q;
  reg [191:0] bank1_dst_q;
  reg [191:0] bank1_src_q;

  tcam_clock_gate u_gate_bank0_dst (.clk(pipe_clk), .enable(bank_enable[0]), .test_enable(test_enable), .gated_clk(bank0_dst_clk));
  tcam_clock_gate u_gate_bank0_src (.clk(pipe_clk), .enable(bank_enable[1]), .test_enable(test_enable), .gated_clk(bank0_src_clk));
  tcam_clock_gate u_gate_bank1_dst (.clk(pipe_clk), .enable(bank_enable[2]), .test_enable(test_enable), .gated_clk(bank1_dst_clk));
  tcam_clock_gate u_gate_bank1_src (.clk(pipe_clk), .enable(bank_enable[3]), .test_enable(test_enable), .gated_clk(bank1_src_clk));

  always @(posedge bank0_dst_clk) begin
    if (!pipe_rst_n)
      bank0_dst_q <= 192'd0;
    else
      bank0_dst_q <= boundary_data;
  end

  always @(posedge bank0_src_clk) begin
    if (!pipe_rst_n)
      bank0_src_q <= 192'd0;
    else
      bank0_src_q <= boundary_data;
  end

  always @(posedge bank1_dst_clk) begin
    if (!pipe_rst_n)
      bank1_dst_q <= 192'd0;
    else
      bank1_dst_q <= boundary_data;
  end

  always @(posedge bank1_src_clk) begin
    if (!pipe_rst_n)
      bank1_src_q <= 192'd0;
    else
      bank1_src_q <= boundary_data;
  end

  // active bank
  reg active_bank_q;

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n)
      active_bank_q <= 1'b0;
    else if (commit_write)
      active_bank_q <= wr_addr[0];
  end

  // range codes
  function [5:0] thermometer;
    input [15:0] port;
    input [95:0] bounds;
    integer i;
    begin
      for (i = 0; i < 6; i = i + 1)
        thermometer[i] = port >= bounds[16*i +: 16];
    end
  endfunction

  wire [191:0] dst_bounds = active_bank_q ? bank1_dst_q : bank0_dst_q;
  wire [191:0] src_bounds = active_bank_q ? bank1_src_q : bank0_src_q;
  wire [5:0] code_flip = active_bank_q ? 6'b101010 : 6'b000000;
  wire [15:0] src_port = key_data[31:16];
  wire [15:0] dst_port = key_data[15:0];

  wire [95:0] search_key = {
    key_data[103:32],
    thermometer(src_port, src_bounds[191:96]) ^ code_flip,
    thermometer(src_port, src_bounds[95:0]) ^ code_flip,
    thermometer(dst_port, dst_bounds[191:96]) ^ code_flip,
    thermometer(dst_port, dst_bounds[95:0]) ^ code_flip
  };

  // k1 search key
  wire key_clk;

  tcam_clock_gate u_gate_key (.clk(pipe_clk), .enable(key_valid), .test_enable(test_enable), .gated_clk(key_clk));

  always @(posedge key_clk)
    search_key_q <= search_key;

  // k1 slot
  always @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      search_valid_q <= 1'b0;
      slot_valid_q <= 1'b0;
    end else begin
      search_valid_q <= key_valid;
      slot_valid_q <= wr_issue;
    end
  end

  always @(posedge pipe_clk) begin
    slot_target_q <= wr_target;
    slot_addr_q <= wr_addr;
    slot_sel_q <= wr_sel;
  end

  // slot and entry checks
  // An entry that fills at edge E shows hold_load during the cycle after E.
  // The boundary banks take entry data on a two-cycle path, so the entry must
  // not fill at the write edge or at the edge before.
  reg boundary_write_q;
  reg boundary_sel_q;

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n)
      boundary_write_q <= 1'b0;
    else
      boundary_write_q <= boundary_write;
  end

  always @(posedge pipe_clk)
    boundary_sel_q <= wr_sel;

  // Two tests rather than if-else, so that an unknown reset at power-up
  // checks nothing in four-state simulation.
  always @(posedge pipe_clk) begin
    if (pipe_rst_port_n && pipe_rst_n) begin
      assert (!(wr_issue && key_valid));
      assert (!(boundary_write && hold_load[wr_sel]));
      assert (!(boundary_write_q && hold_load[boundary_sel_q]));
    end
    if (!pipe_rst_n)
      assert (&bank_enable);
  end

endmodule
