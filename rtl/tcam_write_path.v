module tcam_write_path (
  input ring_clk,
  input ring_rst_n,
  input pipe_clk,
  input pipe_rst_n,
  input pipe_rst_port_n,
  input test_mode,
  input scan_en,
  input ring_in_valid,
  input ring_in_sop,
  input [15:0] ring_in_data,
  output ring_out_valid,
  output ring_out_sop,
  output [15:0] ring_out_data,
  input slot_empty,
  output wr_issue,
  output [2:0] wr_target,
  output [12:0] wr_addr,
  output wr_sel,
  output [255:0] entry_data0,
  output [255:0] entry_data1,
  output [1:0] hold_load,
  output [255:0] hold_data
);

  wire test_enable = test_mode | scan_en;

  // each reset into the other domain
  wire pipe_rst_n_ring;
  wire ring_rst_n_pipe;

  tcam_reset_sync u_pipe_reset_ring (
    .clk(ring_clk),
    .rst_n_in(pipe_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pipe_rst_n_ring)
  );

  tcam_reset_sync u_ring_reset_pipe (
    .clk(pipe_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n_pipe)
  );

  // ring node
  wire take_valid;

  tcam_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .take_valid(take_valid)
  );

  // message assembly
  wire done;
  wire [2:0] done_target;
  wire [12:0] done_addr;
  wire [255:0] done_row;

  tcam_write_assembly u_assembly (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_enable(test_enable),
    .take_valid(take_valid),
    .take_sop(ring_in_sop),
    .take_data(ring_in_data),
    .done(done),
    .done_target(done_target),
    .done_addr(done_addr),
    .done_row(done_row)
  );

  // ring side queue
  wire [1:0] req_toggle;
  wire [1:0] ack_toggle;
  wire [2:0] ring0_target;
  wire [12:0] ring0_addr;
  wire [255:0] ring0_row;
  wire [2:0] ring1_target;
  wire [12:0] ring1_addr;
  wire [255:0] ring1_row;

  tcam_write_ring_queue u_ring_queue (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pipe_rst_n(pipe_rst_n_ring),
    .test_enable(test_enable),
    .done(done),
    .done_target(done_target),
    .done_addr(done_addr),
    .done_row(done_row),
    .ack_toggle(ack_toggle),
    .req_toggle(req_toggle),
    .entry0_target(ring0_target),
    .entry0_addr(ring0_addr),
    .entry0_row(ring0_row),
    .entry1_target(ring1_target),
    .entry1_addr(ring1_addr),
    .entry1_row(ring1_row)
  );

  // pipe side queue and slot scheduler
  tcam_write_pipe_queue u_pipe_queue (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_rst_n),
    .pipe_rst_port_n(pipe_rst_port_n),
    .ring_rst_n(ring_rst_n_pipe),
    .test_enable(test_enable),
    .req_toggle(req_toggle),
    .ring0_target(ring0_target),
    .ring0_addr(ring0_addr),
    .ring0_row(ring0_row),
    .ring1_target(ring1_target),
    .ring1_addr(ring1_addr),
    .ring1_row(ring1_row),
    .slot_empty(slot_empty),
    .ack_toggle(ack_toggle),
    .wr_issue(wr_issue),
    .wr_target(wr_target),
    .wr_addr(wr_addr),
    .wr_sel(wr_sel),
    .entry_data0(entry_data0),
    .entry_data1(entry_data1),
    .hold_load(hold_load),
    .hold_data(hold_data)
  );

endmodule
