module tcam_write_ring_queue (
  input ring_clk,
  input ring_rst_n,
  input pipe_rst_n,
  input test_enable,
  input done,
  input [2:0] done_target,
  input [12:0] done_addr,
  input [255:0] done_row,
  input [1:0] ack_toggle,
  output reg [1:0] req_toggle,
  output reg [2:0] entry0_target,
  output reg [12:0] entry0_addr,
  output reg [255:0] entry0_row,
  output reg [2:0] entry1_target,
  output reg [12:0] entry1_addr,
  output reg [255:0] entry1_row
);

  // acknowledge synchroniser
  wire [1:0] ack_sync;

  tcam_sync #(.WIDTH(2)) u_ack_sync (
    .clk(ring_clk),
    .d(ack_toggle),
    .q(ack_sync)
  );

  // entry state
  // The pipe reset here is its copy synchronised into the ring domain. A
  // write that completes while it is low is dropped.
  reg fill_q;
  reg [1:0] held_q;
  reg [1:0] fresh_q;
  reg [1:0] sent_q;

  wire accept = done && ring_rst_n && pipe_rst_n && !held_q[fill_q];
  wire [1:0] push = {2{accept}} & {fill_q, !fill_q};

  integer k;

  always @(posedge ring_clk) begin
    if (!ring_rst_n || !pipe_rst_n) begin
      fill_q <= 1'b0;
      held_q <= 2'b00;
      fresh_q <= 2'b00;
      sent_q <= 2'b00;
      req_toggle <= 2'b00;
    end else begin
      if (accept)
        fill_q <= !fill_q;
      for (k = 0; k < 2; k = k + 1) begin
        // The request is raised two edges after the push. A ring reset
        // asserted before the last flit reaches this logic first and drops
        // the write before the pipe side can copy it.
        if (push[k]) begin
          held_q[k] <= 1'b1;
          fresh_q[k] <= 1'b1;
        end else if (fresh_q[k]) begin
          fresh_q[k] <= 1'b0;
        end else if (held_q[k] && !sent_q[k]) begin
          sent_q[k] <= 1'b1;
          req_toggle[k] <= !req_toggle[k];
        end else if (sent_q[k] && ack_sync[k] == req_toggle[k]) begin
          // A pipe reset clears the acknowledges before its copy arrives
          // here and can free a sent entry early. That write is lost, as
          // the pipe reset requires.
          held_q[k] <= 1'b0;
          sent_q[k] <= 1'b0;
        end
      end
    end
  end

  // held entries
  // The rows change only at a push and keep their value through both
  // resets. A copy that the pipe side makes while a reset is on its way
  // still reads a stable row.
  wire entry0_clk;
  wire entry1_clk;

  tcam_clock_gate u_entry0_gate (
    .clk(ring_clk),
    .enable(push[0]),
    .test_enable(test_enable),
    .gated_clk(entry0_clk)
  );

  tcam_clock_gate u_entry1_gate (
    .clk(ring_clk),
    .enable(push[1]),
    .test_enable(test_enable),
    .gated_clk(entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0_target <= done_target;
    entry0_addr <= done_addr;
    entry0_row <= done_row;
  end

  always @(posedge entry1_clk) begin
    entry1_target <= done_target;
    entry1_addr <= done_addr;
    entry1_row <= done_row;
  end

endmodule
