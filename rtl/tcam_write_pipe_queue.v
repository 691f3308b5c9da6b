module tcam_write_pipe_queue (
  input pipe_clk,
  input pipe_rst_n,
  input pipe_rst_port_n,
  input ring_rst_n,
  input test_enable,
  input [1:0] req_toggle,
  input [2:0] ring0_target,
  input [12:0] ring0_addr,
  input [255:0] ring0_row,
  input [2:0] ring1_target,
  input [12:0] ring1_addr,
  input [255:0] ring1_row,
  input slot_empty,
  output reg [1:0] ack_toggle,
  output wr_issue,
  output [2:0] wr_target,
  output [12:0] wr_addr,
  output wr_sel,
  output [255:0] entry_data0,
  output [255:0] entry_data1,
  output reg [1:0] hold_load,
  output reg [255:0] hold_data
);

  localparam [2:0] TARGET_CLEAR = 3'd5;

  // request synchroniser
  wire [1:0] req_sync;

  tcam_sync #(.WIDTH(2)) u_req_sync (
    .clk(pipe_clk),
    .d(req_toggle),
    .q(req_sync)
  );

  // copy from the ring side
  // The ring reset here is its copy synchronised into the pipe domain. It
  // clears only this end of the handshake, because the ring side restarts
  // with its toggles at zero and would otherwise look like a new request.
  reg ring_sel_q;
  reg fill_q;
  reg issue_q;
  wire [1:0] busy;
  wire [1:0] ready;

  wire request = req_sync[ring_sel_q] != ack_toggle[ring_sel_q];
  wire accept = pipe_rst_n && ring_rst_n && request && !busy[fill_q];
  wire [1:0] load = {2{accept}} & {fill_q, !fill_q};

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n || !ring_rst_n) begin
      ack_toggle <= 2'b00;
      ring_sel_q <= 1'b0;
    end else if (accept) begin
      ack_toggle[ring_sel_q] <= !ack_toggle[ring_sel_q];
      ring_sel_q <= !ring_sel_q;
    end
  end

  // a clear carries zeros
  wire take0 = !ring_sel_q && ring0_target != TARGET_CLEAR;
  wire take1 = ring_sel_q && ring1_target != TARGET_CLEAR;
  wire [255:0] load_data = ({256{take0}} & ring0_row) | ({256{take1}} & ring1_row);
  wire [2:0] load_target = ring_sel_q ? ring1_target : ring0_target;
  wire [12:0] load_addr = ring_sel_q ? ring1_addr : ring0_addr;

  // queue pointers
  always @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      fill_q <= 1'b0;
      issue_q <= 1'b0;
      hold_load <= 2'b00;
    end else begin
      if (accept)
        fill_q <= !fill_q;
      if (wr_issue)
        issue_q <= !issue_q;
      hold_load <= load;
    end
  end

  // partition holding data
  wire hold_clk;

  tcam_clock_gate u_hold_gate (
    .clk(pipe_clk),
    .enable(accept),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always @(posedge hold_clk)
    hold_data <= load_data;

  // entries
  wire [2:0] target0;
  wire [2:0] target1;
  wire [12:0] addr0;
  wire [12:0] addr1;

  tcam_write_pipe_entry u_entry0 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_rst_n),
    .pipe_rst_port_n(pipe_rst_port_n),
    .test_enable(test_enable),
    .load(load[0]),
    .issue(wr_issue && !issue_q),
    .load_target(load_target),
    .load_addr(load_addr),
    .load_data(load_data),
    .busy_q(busy[0]),
    .ready(ready[0]),
    .target_q(target0),
    .addr_q(addr0),
    .data_q(entry_data0)
  );

  tcam_write_pipe_entry u_entry1 (
    .pipe_clk(pipe_clk),
    .pipe_rst_n(pipe_rst_n),
    .pipe_rst_port_n(pipe_rst_port_n),
    .test_enable(test_enable),
    .load(load[1]),
    .issue(wr_issue && issue_q),
    .load_target(load_target),
    .load_addr(load_addr),
    .load_data(load_data),
    .busy_q(busy[1]),
    .ready(ready[1]),
    .target_q(target1),
    .addr_q(addr1),
    .data_q(entry_data1)
  );

  // slot scheduler
  assign wr_issue = slot_empty && ready[issue_q];
  assign wr_sel = issue_q;
  assign wr_target = issue_q ? target1 : target0;
  assign wr_addr = issue_q ? addr1 : addr0;

endmodule
