module tcam_ring_node (
  input ring_clk,
  input ring_rst_n,
  input ring_in_valid,
  input ring_in_sop,
  input [15:0] ring_in_data,
  output reg ring_out_valid,
  output reg ring_out_sop,
  output reg [15:0] ring_out_data,
  output take_valid
);

  wire [3:0] hop = ring_in_data[15:12];
  wire header = ring_in_valid && ring_in_sop;

  // message state
  // Both flags clear in reset, and flits are then dropped until the next
  // header. A message cut by the reset is neither forwarded nor taken.
  reg forwarding_q;
  reg taking_q;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      forwarding_q <= 1'b0;
      taking_q <= 1'b0;
    end else if (header) begin
      forwarding_q <= hop != 4'd0;
      taking_q <= hop == 4'd0;
    end
  end

  wire forward = ring_in_valid && (ring_in_sop ? hop != 4'd0 : forwarding_q);
  assign take_valid = ring_in_valid && (ring_in_sop ? hop == 4'd0 : taking_q);

  // forwarding register
  wire [15:0] forward_data = ring_in_sop ? {hop - 4'd1, ring_in_data[11:0]} : ring_in_data;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= forward;
      ring_out_sop <= forward && ring_in_sop;
      ring_out_data <= forward ? forward_data : 16'd0;
    end
  end

endmodule
