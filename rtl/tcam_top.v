module tcam_top (
  input pipe_clk,
  input pipe_rst_n,
  input ring_clk,
  input ring_rst_n,
  input key_valid,
  input [103:0] key_data,
  output res_valid,
  output res_hit,
  output [10:0] res_index,
  output [63:0] res_action,
  input [519:0] hdr_in,
  output [519:0] hdr_out,
  input ring_in_valid,
  input ring_in_sop,
  input [15:0] ring_in_data,
  output ring_out_valid,
  output ring_out_sop,
  output [15:0] ring_out_data,
  input scan_en,
  input test_mode,
  input [23:0] scan_in,
  output [23:0] scan_out
);

  wire test_enable = test_mode | scan_en;

  // reset synchronisers
  // The port resets also reach the assertions, which must not judge the
  // random state of power-up before the synchronisers have flushed.
  wire pipe_reset_n;
  wire ring_reset_n;

  tcam_reset_sync u_pipe_reset_sync (
    .clk(pipe_clk),
    .rst_n_in(pipe_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pipe_reset_n)
  );

  tcam_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // write path
  wire k0_valid;
  wire wr_issue;
  wire [2:0] wr_target;
  wire [12:0] wr_addr;
  wire wr_sel;
  wire [255:0] entry_data0;
  wire [255:0] entry_data1;
  wire [1:0] hold_load;
  wire [255:0] hold_data;

  tcam_write_path u_write_path (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_reset_n),
    .pipe_rst_port_n(pipe_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .slot_empty(!k0_valid),
    .wr_issue(wr_issue),
    .wr_target(wr_target),
    .wr_addr(wr_addr),
    .wr_sel(wr_sel),
    .entry_data0(entry_data0),
    .entry_data1(entry_data1),
    .hold_load(hold_load),
    .hold_data(hold_data)
  );

  // k0 input register
  wire [103:0] k0_key;

  tcam_key_input u_key_input (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_reset_n),
    .key_valid(key_valid),
    .key_data(key_data),
    .valid_q(k0_valid),
    .key_q(k0_key)
  );

  // k1 range encoder
  wire search_valid;
  wire [95:0] search_key;
  wire slot_valid;
  wire [2:0] slot_target;
  wire [12:0] slot_addr;
  wire slot_sel;

  tcam_key_encoder u_key_encoder (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_reset_n),
    .pipe_rst_port_n(pipe_rst_n),
    .test_enable(test_enable),
    .key_valid(k0_valid),
    .key_data(k0_key),
    .wr_issue(wr_issue),
    .wr_target(wr_target),
    .wr_addr(wr_addr),
    .wr_sel(wr_sel),
    .entry_data0(entry_data0[191:0]),
    .entry_data1(entry_data1[191:0]),
    .hold_load(hold_load),
    .search_valid_q(search_valid),
    .search_key_q(search_key),
    .slot_valid_q(slot_valid),
    .slot_target_q(slot_target),
    .slot_addr_q(slot_addr),
    .slot_sel_q(slot_sel)
  );

  // k2 fan-out
  wire [3:0] part_key_valid;
  wire [383:0] part_key;
  wire [127:0] part_wr_ram;
  wire [23:0] part_wr_row;
  wire [7:0] part_wr_mask;
  wire [3:0] part_wr_sel;
  wire action_valid;
  wire action_clear;
  wire [8:0] action_addr;
  wire action_sel;
`ifdef TCAM_B1
  wire enable_write;
`endif

  tcam_key_fanout u_key_fanout (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_reset_n),
    .pipe_rst_port_n(pipe_rst_n),
    .test_enable(test_enable),
    .search_valid(search_valid),
    .search_key(search_key),
    .slot_valid(slot_valid),
    .slot_target(slot_target),
    .slot_addr(slot_addr),
    .slot_sel(slot_sel),
    .hold_load(hold_load),
    .part_valid(part_key_valid),
    .part_key(part_key),
    .part_wr_ram(part_wr_ram),
    .part_wr_row(part_wr_row),
    .part_wr_mask(part_wr_mask),
    .part_wr_sel(part_wr_sel),
    .action_valid_q(action_valid),
    .action_clear_q(action_clear),
    .action_addr_q(action_addr),
`ifdef TCAM_B1
    .enable_write_q(enable_write),
`endif
    .action_sel_q(action_sel)
  );

  // partitions
  wire [3:0] part_res_valid;
  wire [3:0] part_res_hit;
  wire [35:0] part_res_index;

  tcam_part u_part0 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .key_valid(part_key_valid[0]),
    .key_data(part_key[95:0]),
    .wr_ram(part_wr_ram[31:0]),
    .wr_row(part_wr_row[5:0]),
    .wr_mask(part_wr_mask[1:0]),
    .wr_sel(part_wr_sel[0]),
    .hold_load(hold_load),
    .hold_data(hold_data),
    .res_valid(part_res_valid[0]),
    .res_hit(part_res_hit[0]),
    .res_index(part_res_index[8:0])
  );

  tcam_part u_part1 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .key_valid(part_key_valid[1]),
    .key_data(part_key[191:96]),
    .wr_ram(part_wr_ram[63:32]),
    .wr_row(part_wr_row[11:6]),
    .wr_mask(part_wr_mask[3:2]),
    .wr_sel(part_wr_sel[1]),
    .hold_load(hold_load),
    .hold_data(hold_data),
    .res_valid(part_res_valid[1]),
    .res_hit(part_res_hit[1]),
    .res_index(part_res_index[17:9])
  );

  tcam_part u_part2 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .key_valid(part_key_valid[2]),
    .key_data(part_key[287:192]),
    .wr_ram(part_wr_ram[95:64]),
    .wr_row(part_wr_row[17:12]),
    .wr_mask(part_wr_mask[5:4]),
    .wr_sel(part_wr_sel[2]),
    .hold_load(hold_load),
    .hold_data(hold_data),
    .res_valid(part_res_valid[2]),
    .res_hit(part_res_hit[2]),
    .res_index(part_res_index[26:18])
  );

  tcam_part u_part3 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .key_valid(part_key_valid[3]),
    .key_data(part_key[383:288]),
    .wr_ram(part_wr_ram[127:96]),
    .wr_row(part_wr_row[23:18]),
    .wr_mask(part_wr_mask[7:6]),
    .wr_sel(part_wr_sel[3]),
    .hold_load(hold_load),
    .hold_data(hold_data),
    .res_valid(part_res_valid[3]),
    .res_hit(part_res_hit[3]),
    .res_index(part_res_index[35:27])
  );

  // top chains are stitched in layout
  assign scan_out[7:0] = 8'd0;

  // m0 merge
  wire lookup_valid;
  wire lookup_hit;
  wire [10:0] lookup_index;
  wire [7:0] ram_enable;
  wire ram_write;
  wire [7:0] ram_addr;
  wire [3:0] write_clear;
  wire [3:0] write_sel;

  tcam_merge u_merge (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_reset_n),
    .pipe_rst_port_n(pipe_rst_n),
    .action_valid(action_valid),
    .action_clear(action_clear),
    .action_addr(action_addr),
    .action_sel(action_sel),
`ifdef TCAM_B1
    .enable_write(enable_write),
`endif
    .part_valid(part_res_valid),
    .part_hit(part_res_hit),
    .part_index(part_res_index),
    .lookup_valid_q(lookup_valid),
    .lookup_hit_q(lookup_hit),
    .lookup_index_q(lookup_index),
    .ram_enable_q(ram_enable),
    .ram_write_q(ram_write),
    .ram_addr_q(ram_addr),
    .write_clear_q(write_clear),
    .write_sel_q(write_sel)
  );

  // a0 and a1 action memories
  wire result_valid;
  wire result_hit;
  wire [10:0] result_index;
  wire [63:0] result_action;

  tcam_action u_action (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_reset_n),
    .pipe_rst_port_n(pipe_rst_n),
    .test_enable(test_enable),
    .lookup_valid(lookup_valid),
    .lookup_hit(lookup_hit),
    .lookup_index(lookup_index),
    .ram_enable(ram_enable),
    .ram_write(ram_write),
    .ram_addr(ram_addr),
    .write_clear(write_clear),
    .write_sel(write_sel),
    .entry_data0(entry_data0),
    .entry_data1(entry_data1),
    .hold_load(hold_load),
    .result_valid_q(result_valid),
    .result_hit_q(result_hit),
    .result_index_q(result_index),
    .result_action_q(result_action)
  );

  // r0 result register
  tcam_result u_result (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_reset_n),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_index(result_index),
    .result_action(result_action),
    .res_valid(res_valid),
    .res_hit(res_hit),
    .res_index(res_index),
    .res_action(res_action)
  );

  // header bus
  tcam_hdr_bus u_hdr_bus (
    .pipe_clk(pipe_clk),
    .hdr_in(hdr_in),
    .hdr_out(hdr_out)
  );

endmodule
