`timescale 1ns/1ps

module tcam_xprop_tb;

  logic pipe_clk = 1'b0;
  logic pipe_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [103:0] key_data = '0;
  logic res_valid;
  logic res_hit;
  logic [10:0] res_index;
  logic [63:0] res_action;
  logic [519:0] hdr_in = '0;
  logic [519:0] hdr_out;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [15:0] ring_out_data;
  logic [23:0] scan_out;

  tcam_top dut (
    .pipe_clk       (pipe_clk),
    .pipe_rst_n     (pipe_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_index      (res_index),
    .res_action     (res_action),
    .hdr_in         (hdr_in),
    .hdr_out        (hdr_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (24'h0),
    .scan_out       (scan_out)
  );

  always #0.43475 pipe_clk = ~pipe_clk;

  initial begin
    #1.713;
    forever #2.0 ring_clk = ~ring_clk;
  end

  int failures = 0;
  int checked = 0;
  int results = 0;
  bit pipe_watch = 1'b0;
  bit ring_watch = 1'b0;

  // memories and flops start unknown, and no write is ever sent
  always @(posedge pipe_clk) begin
    key_valid <= pipe_rst_n && ($urandom_range(3) != 0);
    key_data <= {$urandom, $urandom, $urandom, 8'($urandom)};
    hdr_in <= {17{$urandom}};
  end

  // forwarded messages only, hop count 1, never taken
  int flit = 0;
  always @(posedge ring_clk) begin
    if (ring_rst_n && flit < 18 * 6) begin
      ring_in_valid <= 1'b1;
      ring_in_sop <= flit % 18 == 0;
      ring_in_data <= flit % 18 == 0 ? 16'h1000 | 16'($urandom & 32'hfff) : 16'($urandom);
      flit <= flit + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_sop <= 1'b0;
      ring_in_data <= '0;
    end
  end

  always @(negedge pipe_clk)
    if (pipe_watch) begin
      checked++;
      if ($isunknown({res_valid, res_hit, res_index, res_action})) begin
        failures++;
        $error("unknown result outputs at %0.3f ns: valid %b hit %b index %h action %h",
               $realtime, res_valid, res_hit, res_index, res_action);
      end else if (res_hit !== 1'b0 || res_index !== '0 || res_action !== '0) begin
        failures++;
        $error("false hit at %0.3f ns: hit %b index %h action %h", $realtime, res_hit, res_index, res_action);
      end
      if (res_valid === 1'b1)
        results++;
    end

  always @(negedge ring_clk)
    if (ring_watch && $isunknown({ring_out_valid, ring_out_sop, ring_out_data})) begin
      failures++;
      $error("unknown ring outputs at %0.3f ns: valid %b sop %b data %h",
             $realtime, ring_out_valid, ring_out_sop, ring_out_data);
    end

  // both resets at the minimum length, checks from the fourth edge in reset
  initial begin
    repeat (4) @(posedge ring_clk);
    pipe_watch = 1'b1;
    ring_watch = 1'b1;
    #24.0;
    pipe_rst_n = 1'b1;
    #1.3;
    ring_rst_n = 1'b1;
    repeat (2000) @(posedge pipe_clk);
    if (results == 0) begin
      failures++;
      $error("no lookup returned a result");
    end
`ifdef TCAM_B1
    // The enables mask hits only once a mask is written, which this run never
    // does, so they are checked where they are held.
    if ($isunknown(dut.u_merge.part_enable_q)) begin
      failures++;
      $error("unknown partition enables after reset: %b", dut.u_merge.part_enable_q);
    end
`endif
    $display("checked %0d cycles, %0d results, %0d failures", checked, results, failures);
    if (failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
