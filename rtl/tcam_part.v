module tcam_part #(
  parameter RULES = 512
) (
  input pipe_clk,
  input pipe_rst_n,
  input scan_en,
  input test_mode,
  input [3:0] scan_in,
  output [3:0] scan_out,
  input key_valid,
  input [95:0] key_data,
  input [31:0] wr_ram,
  input [5:0] wr_row,
  input [1:0] wr_mask,
  input wr_sel,
  input [1:0] hold_load,
  input [255:0] hold_data,
  output reg res_valid,
  output reg res_hit,
  output reg [8:0] res_index
);

  localparam HALF_B = RULES - 256;

  wire test_enable = test_mode | scan_en;

  // chains are stitched in layout
  assign scan_out = 4'd0;

  // The reset port arrives late from the top, so it is registered here and
  // copied once per channel, once for the inner corner and once for the valid
  // masks with their write slot and gates. The partition enters and leaves
  // reset one cycle after the top.
  reg reset_chan1_q;
  reg reset_chan2_q;
  reg reset_chan3_q;
  reg reset_corner_q;
  reg reset_mask_q;

  always @(posedge pipe_clk) begin
    reset_chan1_q <= !pipe_rst_n;
    reset_chan2_q <= !pipe_rst_n;
    reset_chan3_q <= !pipe_rst_n;
    reset_corner_q <= !pipe_rst_n;
    reset_mask_q <= !pipe_rst_n;
  end

  // holding registers
  wire hold0_clk;
  wire hold1_clk;
  reg [255:0] hold0_q;
  reg [255:0] hold1_q;

  tcam_clock_gate u_gate_hold0 (.clk(pipe_clk), .enable(hold_load[0]), .test_enable(test_enable), .gated_clk(hold0_clk));
  tcam_clock_gate u_gate_hold1 (.clk(pipe_clk), .enable(hold_load[1]), .test_enable(test_enable), .gated_clk(hold1_clk));

  always @(posedge hold0_clk)
    hold0_q <= hold_data;

  always @(posedge hold1_clk)
    hold1_q <= hold_data;

  // p0 registers at the inner corner
  reg key_valid_q;
  reg [1:0] mask_write_p0_q;
  reg mask_sel_p0_q;

  always @(posedge pipe_clk) begin
    if (reset_corner_q)
      key_valid_q <= 1'b0;
    else
      key_valid_q <= key_valid;
  end

  always @(posedge pipe_clk) begin
    if (reset_mask_q)
      mask_write_p0_q <= 2'd0;
    else
      mask_write_p0_q <= wr_mask;
  end

  always @(posedge pipe_clk)
    mask_sel_p0_q <= wr_sel;

  // p0 registers, one set beside each memory
  wire [15:0] ce_a;
  wire [15:0] ce_b;
  wire [15:0] we_a;
  wire [15:0] we_b;
  wire [5:0] addr_a [0:15];
  wire [5:0] addr_b [0:15];
  wire [255:0] wd_a [0:15];
  wire [255:0] wd_b [0:15];

  tcam_part_slot u_slot_s0_a (.clk(pipe_clk), .reset(reset_chan1_q), .lookup(key_valid), .write(wr_ram[0]), .key_row(key_data[6*0 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[0]), .we(we_a[0]), .addr(addr_a[0]), .write_data(wd_a[0]));
  tcam_part_slot u_slot_s0_b (.clk(pipe_clk), .reset(reset_chan2_q), .lookup(key_valid), .write(wr_ram[1]), .key_row(key_data[6*0 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[0]), .we(we_b[0]), .addr(addr_b[0]), .write_data(wd_b[0]));
  tcam_part_slot u_slot_s1_a (.clk(pipe_clk), .reset(reset_chan1_q), .lookup(key_valid), .write(wr_ram[2]), .key_row(key_data[6*1 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[1]), .we(we_a[1]), .addr(addr_a[1]), .write_data(wd_a[1]));
  tcam_part_slot u_slot_s1_b (.clk(pipe_clk), .reset(reset_chan2_q), .lookup(key_valid), .write(wr_ram[3]), .key_row(key_data[6*1 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[1]), .we(we_b[1]), .addr(addr_b[1]), .write_data(wd_b[1]));
  tcam_part_slot u_slot_s2_a (.clk(pipe_clk), .reset(reset_chan1_q), .lookup(key_valid), .write(wr_ram[4]), .key_row(key_data[6*2 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[2]), .we(we_a[2]), .addr(addr_a[2]), .write_data(wd_a[2]));
  tcam_part_slot u_slot_s2_b (.clk(pipe_clk), .reset(reset_chan2_q), .lookup(key_valid), .write(wr_ram[5]), .key_row(key_data[6*2 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[2]), .we(we_b[2]), .addr(addr_b[2]), .write_data(wd_b[2]));
  tcam_part_slot u_slot_s3_a (.clk(pipe_clk), .reset(reset_chan1_q), .lookup(key_valid), .write(wr_ram[6]), .key_row(key_data[6*3 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[3]), .we(we_a[3]), .addr(addr_a[3]), .write_data(wd_a[3]));
  tcam_part_slot u_slot_s3_b (.clk(pipe_clk), .reset(reset_chan2_q), .lookup(key_valid), .write(wr_ram[7]), .key_row(key_data[6*3 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[3]), .we(we_b[3]), .addr(addr_b[3]), .write_data(wd_b[3]));
  tcam_part_slot u_slot_s4_a (.clk(pipe_clk), .reset(reset_chan1_q), .lookup(key_valid), .write(wr_ram[8]), .key_row(key_data[6*4 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[4]), .we(we_a[4]), .addr(addr_a[4]), .write_data(wd_a[4]));
  tcam_part_slot u_slot_s4_b (.clk(pipe_clk), .reset(reset_chan2_q), .lookup(key_valid), .write(wr_ram[9]), .key_row(key_data[6*4 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[4]), .we(we_b[4]), .addr(addr_b[4]), .write_data(wd_b[4]));
  tcam_part_slot u_slot_s5_a (.clk(pipe_clk), .reset(reset_chan1_q), .lookup(key_valid), .write(wr_ram[10]), .key_row(key_data[6*5 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[5]), .we(we_a[5]), .addr(addr_a[5]), .write_data(wd_a[5]));
  tcam_part_slot u_slot_s5_b (.clk(pipe_clk), .reset(reset_chan2_q), .lookup(key_valid), .write(wr_ram[11]), .key_row(key_data[6*5 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[5]), .we(we_b[5]), .addr(addr_b[5]), .write_data(wd_b[5]));
  tcam_part_slot u_slot_s6_a (.clk(pipe_clk), .reset(reset_chan1_q), .lookup(key_valid), .write(wr_ram[12]), .key_row(key_data[6*6 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[6]), .we(we_a[6]), .addr(addr_a[6]), .write_data(wd_a[6]));
  tcam_part_slot u_slot_s6_b (.clk(pipe_clk), .reset(reset_chan2_q), .lookup(key_valid), .write(wr_ram[13]), .key_row(key_data[6*6 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[6]), .we(we_b[6]), .addr(addr_b[6]), .write_data(wd_b[6]));
  tcam_part_slot u_slot_s7_a (.clk(pipe_clk), .reset(reset_chan1_q), .lookup(key_valid), .write(wr_ram[14]), .key_row(key_data[6*7 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[7]), .we(we_a[7]), .addr(addr_a[7]), .write_data(wd_a[7]));
  tcam_part_slot u_slot_s7_b (.clk(pipe_clk), .reset(reset_chan2_q), .lookup(key_valid), .write(wr_ram[15]), .key_row(key_data[6*7 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[7]), .we(we_b[7]), .addr(addr_b[7]), .write_data(wd_b[7]));
  tcam_part_slot u_slot_s8_a (.clk(pipe_clk), .reset(reset_chan1_q), .lookup(key_valid), .write(wr_ram[16]), .key_row(key_data[6*8 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[8]), .we(we_a[8]), .addr(addr_a[8]), .write_data(wd_a[8]));
  tcam_part_slot u_slot_s8_b (.clk(pipe_clk), .reset(reset_chan2_q), .lookup(key_valid), .write(wr_ram[17]), .key_row(key_data[6*8 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[8]), .we(we_b[8]), .addr(addr_b[8]), .write_data(wd_b[8]));
  tcam_part_slot u_slot_s9_a (.clk(pipe_clk), .reset(reset_chan1_q), .lookup(key_valid), .write(wr_ram[18]), .key_row(key_data[6*9 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[9]), .we(we_a[9]), .addr(addr_a[9]), .write_data(wd_a[9]));
  tcam_part_slot u_slot_s9_b (.clk(pipe_clk), .reset(reset_chan2_q), .lookup(key_valid), .write(wr_ram[19]), .key_row(key_data[6*9 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[9]), .we(we_b[9]), .addr(addr_b[9]), .write_data(wd_b[9]));
  tcam_part_slot u_slot_s10_a (.clk(pipe_clk), .reset(reset_chan1_q), .lookup(key_valid), .write(wr_ram[20]), .key_row(key_data[6*10 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[10]), .we(we_a[10]), .addr(addr_a[10]), .write_data(wd_a[10]));
  tcam_part_slot u_slot_s10_b (.clk(pipe_clk), .reset(reset_chan2_q), .lookup(key_valid), .write(wr_ram[21]), .key_row(key_data[6*10 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[10]), .we(we_b[10]), .addr(addr_b[10]), .write_data(wd_b[10]));
  tcam_part_slot u_slot_s11_a (.clk(pipe_clk), .reset(reset_chan1_q), .lookup(key_valid), .write(wr_ram[22]), .key_row(key_data[6*11 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[11]), .we(we_a[11]), .addr(addr_a[11]), .write_data(wd_a[11]));
  tcam_part_slot u_slot_s11_b (.clk(pipe_clk), .reset(reset_chan2_q), .lookup(key_valid), .write(wr_ram[23]), .key_row(key_data[6*11 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[11]), .we(we_b[11]), .addr(addr_b[11]), .write_data(wd_b[11]));
  tcam_part_slot u_slot_s12_a (.clk(pipe_clk), .reset(reset_chan3_q), .lookup(key_valid), .write(wr_ram[24]), .key_row(key_data[6*12 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[12]), .we(we_a[12]), .addr(addr_a[12]), .write_data(wd_a[12]));
  tcam_part_slot u_slot_s12_b (.clk(pipe_clk), .reset(reset_chan3_q), .lookup(key_valid), .write(wr_ram[25]), .key_row(key_data[6*12 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[12]), .we(we_b[12]), .addr(addr_b[12]), .write_data(wd_b[12]));
  tcam_part_slot u_slot_s13_a (.clk(pipe_clk), .reset(reset_chan3_q), .lookup(key_valid), .write(wr_ram[26]), .key_row(key_data[6*13 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[13]), .we(we_a[13]), .addr(addr_a[13]), .write_data(wd_a[13]));
  tcam_part_slot u_slot_s13_b (.clk(pipe_clk), .reset(reset_chan3_q), .lookup(key_valid), .write(wr_ram[27]), .key_row(key_data[6*13 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[13]), .we(we_b[13]), .addr(addr_b[13]), .write_data(wd_b[13]));
  tcam_part_slot u_slot_s14_a (.clk(pipe_clk), .reset(reset_chan3_q), .lookup(key_valid), .write(wr_ram[28]), .key_row(key_data[6*14 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[14]), .we(we_a[14]), .addr(addr_a[14]), .write_data(wd_a[14]));
  tcam_part_slot u_slot_s14_b (.clk(pipe_clk), .reset(reset_chan3_q), .lookup(key_valid), .write(wr_ram[29]), .key_row(key_data[6*14 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[14]), .we(we_b[14]), .addr(addr_b[14]), .write_data(wd_b[14]));
  tcam_part_slot u_slot_s15_a (.clk(pipe_clk), .reset(reset_chan3_q), .lookup(key_valid), .write(wr_ram[30]), .key_row(key_data[6*15 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_a[15]), .we(we_a[15]), .addr(addr_a[15]), .write_data(wd_a[15]));
  tcam_part_slot u_slot_s15_b (.clk(pipe_clk), .reset(reset_chan3_q), .lookup(key_valid), .write(wr_ram[31]), .key_row(key_data[6*15 +: 6]), .write_row(wr_row), .write_sel(wr_sel), .hold0(hold0_q), .hold1(hold1_q), .ce(ce_b[15]), .we(we_b[15]), .addr(addr_b[15]), .write_data(wd_b[15]));

  // p1 match memories
  wire [255:0] rd_a [0:15];
  wire [255:0] rd_b [0:15];

  tcam_ram_64x256 u_ram_s0_a (.clk(pipe_clk), .ce_in(ce_a[0]), .we_in(we_a[0]), .addr_in(addr_a[0]), .wd_in(wd_a[0]), .rd_out(rd_a[0]));
  tcam_ram_64x256 u_ram_s0_b (.clk(pipe_clk), .ce_in(ce_b[0]), .we_in(we_b[0]), .addr_in(addr_b[0]), .wd_in(wd_b[0]), .rd_out(rd_b[0]));
  tcam_ram_64x256 u_ram_s1_a (.clk(pipe_clk), .ce_in(ce_a[1]), .we_in(we_a[1]), .addr_in(addr_a[1]), .wd_in(wd_a[1]), .rd_out(rd_a[1]));
  tcam_ram_64x256 u_ram_s1_b (.clk(pipe_clk), .ce_in(ce_b[1]), .we_in(we_b[1]), .addr_in(addr_b[1]), .wd_in(wd_b[1]), .rd_out(rd_b[1]));
  tcam_ram_64x256 u_ram_s2_a (.clk(pipe_clk), .ce_in(ce_a[2]), .we_in(we_a[2]), .addr_in(addr_a[2]), .wd_in(wd_a[2]), .rd_out(rd_a[2]));
  tcam_ram_64x256 u_ram_s2_b (.clk(pipe_clk), .ce_in(ce_b[2]), .we_in(we_b[2]), .addr_in(addr_b[2]), .wd_in(wd_b[2]), .rd_out(rd_b[2]));
  tcam_ram_64x256 u_ram_s3_a (.clk(pipe_clk), .ce_in(ce_a[3]), .we_in(we_a[3]), .addr_in(addr_a[3]), .wd_in(wd_a[3]), .rd_out(rd_a[3]));
  tcam_ram_64x256 u_ram_s3_b (.clk(pipe_clk), .ce_in(ce_b[3]), .we_in(we_b[3]), .addr_in(addr_b[3]), .wd_in(wd_b[3]), .rd_out(rd_b[3]));
  tcam_ram_64x256 u_ram_s4_a (.clk(pipe_clk), .ce_in(ce_a[4]), .we_in(we_a[4]), .addr_in(addr_a[4]), .wd_in(wd_a[4]), .rd_out(rd_a[4]));
  tcam_ram_64x256 u_ram_s4_b (.clk(pipe_clk), .ce_in(ce_b[4]), .we_in(we_b[4]), .addr_in(addr_b[4]), .wd_in(wd_b[4]), .rd_out(rd_b[4]));
  tcam_ram_64x256 u_ram_s5_a (.clk(pipe_clk), .ce_in(ce_a[5]), .we_in(we_a[5]), .addr_in(addr_a[5]), .wd_in(wd_a[5]), .rd_out(rd_a[5]));
  tcam_ram_64x256 u_ram_s5_b (.clk(pipe_clk), .ce_in(ce_b[5]), .we_in(we_b[5]), .addr_in(addr_b[5]), .wd_in(wd_b[5]), .rd_out(rd_b[5]));
  tcam_ram_64x256 u_ram_s6_a (.clk(pipe_clk), .ce_in(ce_a[6]), .we_in(we_a[6]), .addr_in(addr_a[6]), .wd_in(wd_a[6]), .rd_out(rd_a[6]));
  tcam_ram_64x256 u_ram_s6_b (.clk(pipe_clk), .ce_in(ce_b[6]), .we_in(we_b[6]), .addr_in(addr_b[6]), .wd_in(wd_b[6]), .rd_out(rd_b[6]));
  tcam_ram_64x256 u_ram_s7_a (.clk(pipe_clk), .ce_in(ce_a[7]), .we_in(we_a[7]), .addr_in(addr_a[7]), .wd_in(wd_a[7]), .rd_out(rd_a[7]));
  tcam_ram_64x256 u_ram_s7_b (.clk(pipe_clk), .ce_in(ce_b[7]), .we_in(we_b[7]), .addr_in(addr_b[7]), .wd_in(wd_b[7]), .rd_out(rd_b[7]));
  tcam_ram_64x256 u_ram_s8_a (.clk(pipe_clk), .ce_in(ce_a[8]), .we_in(we_a[8]), .addr_in(addr_a[8]), .wd_in(wd_a[8]), .rd_out(rd_a[8]));
  tcam_ram_64x256 u_ram_s8_b (.clk(pipe_clk), .ce_in(ce_b[8]), .we_in(we_b[8]), .addr_in(addr_b[8]), .wd_in(wd_b[8]), .rd_out(rd_b[8]));
  tcam_ram_64x256 u_ram_s9_a (.clk(pipe_clk), .ce_in(ce_a[9]), .we_in(we_a[9]), .addr_in(addr_a[9]), .wd_in(wd_a[9]), .rd_out(rd_a[9]));
  tcam_ram_64x256 u_ram_s9_b (.clk(pipe_clk), .ce_in(ce_b[9]), .we_in(we_b[9]), .addr_in(addr_b[9]), .wd_in(wd_b[9]), .rd_out(rd_b[9]));
  tcam_ram_64x256 u_ram_s10_a (.clk(pipe_clk), .ce_in(ce_a[10]), .we_in(we_a[10]), .addr_in(addr_a[10]), .wd_in(wd_a[10]), .rd_out(rd_a[10]));
  tcam_ram_64x256 u_ram_s10_b (.clk(pipe_clk), .ce_in(ce_b[10]), .we_in(we_b[10]), .addr_in(addr_b[10]), .wd_in(wd_b[10]), .rd_out(rd_b[10]));
  tcam_ram_64x256 u_ram_s11_a (.clk(pipe_clk), .ce_in(ce_a[11]), .we_in(we_a[11]), .addr_in(addr_a[11]), .wd_in(wd_a[11]), .rd_out(rd_a[11]));
  tcam_ram_64x256 u_ram_s11_b (.clk(pipe_clk), .ce_in(ce_b[11]), .we_in(we_b[11]), .addr_in(addr_b[11]), .wd_in(wd_b[11]), .rd_out(rd_b[11]));
  tcam_ram_64x256 u_ram_s12_a (.clk(pipe_clk), .ce_in(ce_a[12]), .we_in(we_a[12]), .addr_in(addr_a[12]), .wd_in(wd_a[12]), .rd_out(rd_a[12]));
  tcam_ram_64x256 u_ram_s12_b (.clk(pipe_clk), .ce_in(ce_b[12]), .we_in(we_b[12]), .addr_in(addr_b[12]), .wd_in(wd_b[12]), .rd_out(rd_b[12]));
  tcam_ram_64x256 u_ram_s13_a (.clk(pipe_clk), .ce_in(ce_a[13]), .we_in(we_a[13]), .addr_in(addr_a[13]), .wd_in(wd_a[13]), .rd_out(rd_a[13]));
  tcam_ram_64x256 u_ram_s13_b (.clk(pipe_clk), .ce_in(ce_b[13]), .we_in(we_b[13]), .addr_in(addr_b[13]), .wd_in(wd_b[13]), .rd_out(rd_b[13]));
  tcam_ram_64x256 u_ram_s14_a (.clk(pipe_clk), .ce_in(ce_a[14]), .we_in(we_a[14]), .addr_in(addr_a[14]), .wd_in(wd_a[14]), .rd_out(rd_a[14]));
  tcam_ram_64x256 u_ram_s14_b (.clk(pipe_clk), .ce_in(ce_b[14]), .we_in(we_b[14]), .addr_in(addr_b[14]), .wd_in(wd_b[14]), .rd_out(rd_b[14]));
  tcam_ram_64x256 u_ram_s15_a (.clk(pipe_clk), .ce_in(ce_a[15]), .we_in(we_a[15]), .addr_in(addr_a[15]), .wd_in(wd_a[15]), .rd_out(rd_a[15]));
  tcam_ram_64x256 u_ram_s15_b (.clk(pipe_clk), .ce_in(ce_b[15]), .we_in(we_b[15]), .addr_in(addr_b[15]), .wd_in(wd_b[15]), .rd_out(rd_b[15]));

  // slot and lookup valids
  reg lookup_p1_q;
  reg lookup_p2_q;
  reg lookup_p3_q;
  reg [1:0] mask_write_p1_q;
  reg [1:0] mask_write_p2_q;
  reg mask_sel_p1_q;
  reg mask_sel_p2_q;

  always @(posedge pipe_clk) begin
    if (reset_corner_q) begin
      lookup_p1_q <= 1'b0;
      lookup_p2_q <= 1'b0;
      lookup_p3_q <= 1'b0;
    end else begin
      lookup_p1_q <= key_valid_q;
      lookup_p2_q <= lookup_p1_q;
      lookup_p3_q <= lookup_p2_q;
    end
  end

  always @(posedge pipe_clk) begin
    if (reset_mask_q) begin
      mask_write_p1_q <= 2'd0;
      mask_write_p2_q <= 2'd0;
    end else begin
      mask_write_p1_q <= mask_write_p0_q;
      mask_write_p2_q <= mask_write_p1_q;
    end
  end

  always @(posedge pipe_clk) begin
    mask_sel_p1_q <= mask_sel_p0_q;
    mask_sel_p2_q <= mask_sel_p1_q;
  end

  // p2 channel ands
  reg [255:0] chan1_and;
  reg [HALF_B-1:0] chan2_and;
  reg [255:0] chan3a_and;
  reg [HALF_B-1:0] chan3b_and;
  integer slice;

  // Each running AND starts at the far end of its channel, so the highest
  // slice of the channel sits at the far edge and the lowest at the inner edge.
  always @* begin
    chan1_and = rd_a[11];
    chan2_and = rd_b[11][HALF_B-1:0];
    for (slice = 10; slice >= 0; slice = slice - 1) begin
      chan1_and = chan1_and & rd_a[slice];
      chan2_and = chan2_and & rd_b[slice][HALF_B-1:0];
    end
    chan3a_and = rd_a[15];
    chan3b_and = rd_b[15][HALF_B-1:0];
    for (slice = 14; slice >= 12; slice = slice - 1) begin
      chan3a_and = chan3a_and & rd_a[slice];
      chan3b_and = chan3b_and & rd_b[slice][HALF_B-1:0];
    end
  end

  wire chan1_clk;
  wire chan2_clk;
  wire chan3_clk;
  reg [255:0] chan1_and_q;
  reg [HALF_B-1:0] chan2_and_q;
  reg [255:0] chan3a_and_q;
  reg [HALF_B-1:0] chan3b_and_q;

  tcam_clock_gate u_gate_chan1 (.clk(pipe_clk), .enable(lookup_p1_q), .test_enable(test_enable), .gated_clk(chan1_clk));
  tcam_clock_gate u_gate_chan2 (.clk(pipe_clk), .enable(lookup_p1_q), .test_enable(test_enable), .gated_clk(chan2_clk));
  tcam_clock_gate u_gate_chan3 (.clk(pipe_clk), .enable(lookup_p1_q), .test_enable(test_enable), .gated_clk(chan3_clk));

  always @(posedge chan1_clk)
    chan1_and_q <= chan1_and;

  always @(posedge chan2_clk)
    chan2_and_q <= chan2_and;

  always @(posedge chan3_clk) begin
    chan3a_and_q <= chan3a_and;
    chan3b_and_q <= chan3b_and;
  end

  // p3 valid masks
  wire mask_a_clk;
  wire mask_b_clk;
  reg [255:0] mask_a_q;
  reg [HALF_B-1:0] mask_b_q;

  // The masks have a reset value behind a clock gate, so reset must open the gate.
  wire mask_a_enable = mask_write_p2_q[0] || reset_mask_q;
  wire mask_b_enable = mask_write_p2_q[1] || reset_mask_q;
  wire [255:0] mask_data = mask_sel_p2_q ? hold1_q : hold0_q;

  tcam_clock_gate u_gate_mask_a (.clk(pipe_clk), .enable(mask_a_enable), .test_enable(test_enable), .gated_clk(mask_a_clk));
  tcam_clock_gate u_gate_mask_b (.clk(pipe_clk), .enable(mask_b_enable), .test_enable(test_enable), .gated_clk(mask_b_clk));

  always @(posedge mask_a_clk) begin
    if (reset_mask_q)
      mask_a_q <= 256'd0;
    else
      mask_a_q <= mask_data;
  end

  always @(posedge mask_b_clk) begin
    if (reset_mask_q)
      mask_b_q <= {HALF_B{1'b0}};
    else
      mask_b_q <= mask_data[HALF_B-1:0];
  end

  // p3 match register
  wire match_clk;
  reg [RULES-1:0] match_q;

  tcam_clock_gate u_gate_match (.clk(pipe_clk), .enable(lookup_p2_q), .test_enable(test_enable), .gated_clk(match_clk));

  always @(posedge match_clk)
    match_q <= {chan2_and_q & chan3b_and_q & mask_b_q, chan1_and_q & chan3a_and_q & mask_a_q};

  // p4 priority encoder
  wire match_hit;
  wire [8:0] match_index;

  tcam_part_encoder #(.WIDTH(RULES)) u_encoder (.match(match_q), .hit(match_hit), .index(match_index));

  // The reset is folded into the data terms because synthesis otherwise
  // gates the result registers with it behind the encoder's last level.
  wire result_hit = !reset_corner_q && lookup_p3_q && match_hit;

  always @(posedge pipe_clk) begin
    res_valid <= !reset_corner_q && lookup_p3_q;
    res_hit <= result_hit;
    res_index <= result_hit ? match_index : 9'd0;
  end

  // mask gates open in reset
  always @(posedge pipe_clk) begin
    if (reset_mask_q) begin
      assert (mask_a_enable);
      assert (mask_b_enable);
    end
  end

endmodule
