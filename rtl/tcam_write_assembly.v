module tcam_write_assembly (
  input ring_clk,
  input ring_rst_n,
  input test_enable,
  input take_valid,
  input take_sop,
  input [15:0] take_data,
  output done,
  output [2:0] done_target,
  output [12:0] done_addr,
  output [255:0] done_row
);

  // flit count
  // The count stops at 18, and later flits are dropped until the next
  // header.
  reg [4:0] count_q;

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      count_q <= 5'd0;
    else if (take_valid && take_sop)
      count_q <= 5'd1;
    else if (take_valid && count_q != 5'd0 && count_q != 5'd18)
      count_q <= count_q + 5'd1;
  end

  wire body = take_valid && !take_sop;
  wire last = body && count_q == 5'd17;

  // header and address
  reg [2:0] target_q;
  reg [12:0] addr_q;

  always @(posedge ring_clk) begin
    if (take_valid && take_sop)
      target_q <= take_data[11:9];
    if (body && count_q == 5'd1)
      addr_q <= take_data[12:0];
  end

  // row shift register
  // Data flits 2 to 16 shift in from the top. The last flit is not stored
  // here but goes straight into the queue entry with the rest of the row.
  wire shift = body && count_q >= 5'd2 && count_q <= 5'd16;
  wire row_clk;
  reg [239:0] row_q;

  tcam_clock_gate u_row_gate (
    .clk(ring_clk),
    .enable(shift),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  always @(posedge row_clk)
    row_q <= {take_data, row_q[239:16]};

  // completed write
`ifdef TCAM_B1
  assign done = last && target_q != 3'd7;
`else
  assign done = last && target_q[2:1] != 2'b11;
`endif
  assign done_target = target_q;
  assign done_addr = addr_q;
  assign done_row = {take_data, row_q};

endmodule
