module tcam_action (
  input pipe_clk,
  input pipe_rst_n,
  input pipe_rst_port_n,
  input test_enable,
  input lookup_valid,
  input lookup_hit,
  input [10:0] lookup_index,
  input [7:0] ram_enable,
  input ram_write,
  input [7:0] ram_addr,
  input [3:0] write_clear,
  input [3:0] write_sel,
  input [255:0] entry_data0,
  input [255:0] entry_data1,
  input [1:0] hold_load,
  output reg result_valid_q,
  output reg result_hit_q,
  output reg [10:0] result_index_q,
  output reg [63:0] result_action_q
);

  // write data
  // Entry data reaches wd_in on a two-cycle path. A clear writes zeros
  // whatever the entry holds.
  reg [255:0] write_data;
  integer part;

  always @* begin
    for (part = 0; part < 4; part = part + 1)
      write_data[64*part +: 64] = write_clear[part] ? 64'd0 : (write_sel[part] ? entry_data1[64*part +: 64] : entry_data0[64*part +: 64]);
  end

  // a0 action memories
  wire [63:0] read_data [0:7];

  tcam_ram_256x64 u_ram_p0_a (.clk(pipe_clk), .ce_in(ram_enable[0]), .we_in(ram_write), .addr_in(ram_addr), .wd_in(write_data[63:0]), .rd_out(read_data[0]));
  tcam_ram_256x64 u_ram_p0_b (.clk(pipe_clk), .ce_in(ram_enable[1]), .we_in(ram_write), .addr_in(ram_addr), .wd_in(write_data[63:0]), .rd_out(read_data[1]));
  tcam_ram_256x64 u_ram_p1_a (.clk(pipe_clk), .ce_in(ram_enable[2]), .we_in(ram_write), .addr_in(ram_addr), .wd_in(write_data[127:64]), .rd_out(read_data[2]));
  tcam_ram_256x64 u_ram_p1_b (.clk(pipe_clk), .ce_in(ram_enable[3]), .we_in(ram_write), .addr_in(ram_addr), .wd_in(write_data[127:64]), .rd_out(read_data[3]));
  tcam_ram_256x64 u_ram_p2_a (.clk(pipe_clk), .ce_in(ram_enable[4]), .we_in(ram_write), .addr_in(ram_addr), .wd_in(write_data[191:128]), .rd_out(read_data[4]));
  tcam_ram_256x64 u_ram_p2_b (.clk(pipe_clk), .ce_in(ram_enable[5]), .we_in(ram_write), .addr_in(ram_addr), .wd_in(write_data[191:128]), .rd_out(read_data[5]));
  tcam_ram_256x64 u_ram_p3_a (.clk(pipe_clk), .ce_in(ram_enable[6]), .we_in(ram_write), .addr_in(ram_addr), .wd_in(write_data[255:192]), .rd_out(read_data[6]));
  tcam_ram_256x64 u_ram_p3_b (.clk(pipe_clk), .ce_in(ram_enable[7]), .we_in(ram_write), .addr_in(ram_addr), .wd_in(write_data[255:192]), .rd_out(read_data[7]));

  // a0 lookup
  reg valid_a0_q;
  reg hit_a0_q;
  reg [10:0] index_a0_q;

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      valid_a0_q <= 1'b0;
      hit_a0_q <= 1'b0;
    end else begin
      valid_a0_q <= lookup_valid;
      hit_a0_q <= lookup_valid && lookup_hit;
    end
  end

  always @(posedge pipe_clk)
    index_a0_q <= lookup_index;

  // a1 action select
  wire result_clk;

  tcam_clock_gate u_gate_result (.clk(pipe_clk), .enable(hit_a0_q), .test_enable(test_enable), .gated_clk(result_clk));

  always @(posedge result_clk) begin
    result_index_q <= index_a0_q;
    result_action_q <= read_data[index_a0_q[10:8]];
  end

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      result_valid_q <= 1'b0;
      result_hit_q <= 1'b0;
    end else begin
      result_valid_q <= valid_a0_q;
      result_hit_q <= hit_a0_q;
    end
  end

  // entry checks
  // An entry that fills at edge E shows hold_load during the cycle after E.
  // It must not fill at the action write edge or at the edge before.
  wire action_write = ram_write && !write_clear[0];
  reg action_write_q;
  reg action_sel_q;

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n)
      action_write_q <= 1'b0;
    else
      action_write_q <= action_write;
  end

  always @(posedge pipe_clk)
    action_sel_q <= write_sel[0];

  always @(posedge pipe_clk) begin
    if (pipe_rst_port_n && pipe_rst_n) begin
      assert (!(action_write && hold_load[write_sel[0]]));
      assert (!(action_write_q && hold_load[action_sel_q]));
      assert (!(ram_write && lookup_valid));
    end
  end

endmodule
