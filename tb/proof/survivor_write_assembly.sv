module survivor_write_assembly (
  input ring_clk,
  input ring_rst_n,
  input test_enable,
  input take_valid,
  input take_sop,
  input [15:0] take_data
);

  wire done_design;
  wire [2:0] target_design;
  wire [12:0] addr_design;
  wire [255:0] row_design;
  wire done_mutant;
  wire [2:0] target_mutant;
  wire [12:0] addr_mutant;
  wire [255:0] row_mutant;

  tcam_write_assembly u_design (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_enable(test_enable),
    .take_valid(take_valid),
    .take_sop(take_sop),
    .take_data(take_data),
    .done(done_design),
    .done_target(target_design),
    .done_addr(addr_design),
    .done_row(row_design)
  );

  tcam_write_assembly_mutant u_mutant (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_enable(test_enable),
    .take_valid(take_valid),
    .take_sop(take_sop),
    .take_data(take_data),
    .done(done_mutant),
    .done_target(target_mutant),
    .done_addr(addr_mutant),
    .done_row(row_mutant)
  );

  // free-running ring clock, reset at its first edge
  reg phase = 1'b0;
  reg [1:0] steps = 2'd0;

  always @($global_clock) begin
    phase <= !phase;
    if (steps != 2'd3)
      steps <= steps + 2'd1;
  end

  always @*
    assume (ring_clk == phase);

  always @*
    if (steps < 2'd2)
      assume (!ring_rst_n);

  // The ring queue loads a row only while done is high, or at every edge in
  // test mode, where both copies shift alike.
  always @*
    if (steps == 2'd3) begin
      assert (done_design == done_mutant);
      if (done_design) begin
        assert (target_design == target_mutant);
        assert (addr_design == addr_mutant);
        assert (row_design == row_mutant);
      end
    end

  // a write completed out of reset
  always @*
    cover (steps == 2'd3 && done_design && !test_enable);

endmodule
