`timescale 1ns/1ps

module part_check_bad_tb;

  logic pipe_clk = 1'b0;
  logic key_valid = 1'b0;
  logic [31:0] wr_ram = 32'd0;
  logic [1:0] wr_mask = 2'd0;
  logic wr_sel = 1'b0;
  logic [1:0] hold_load = 2'd0;

  tcam_part_check u_check (
    .pipe_clk  (pipe_clk),
    .enable    (1'b1),
    .key_valid (key_valid),
    .wr_ram    (wr_ram),
    .wr_mask   (wr_mask),
    .wr_sel    (wr_sel),
    .hold_load (hold_load)
  );

  always #0.5 pipe_clk = !pipe_clk;

  // one cycle of port values, set between edges
  task automatic cycle(logic key, logic [31:0] ram, logic [1:0] mask, logic sel, logic [1:0] load);
    key_valid = key;
    wr_ram = ram;
    wr_mask = mask;
    wr_sel = sel;
    hold_load = load;
    @(posedge pipe_clk);
    #0.1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      cycle(1'b0, 32'd0, 2'd0, 1'b0, 2'd0);
  endtask

  // Each case breaks one rule once, so the check must count exactly five.
  initial begin
    #0.2;
    idle(4);
    cycle(1'b1, 32'd1, 2'd0, 1'b0, 2'd0);
    idle(4);
    cycle(1'b0, 32'd2, 2'd0, 1'b1, 2'd2);
    idle(4);
    cycle(1'b0, 32'd4, 2'd0, 1'b0, 2'd0);
    cycle(1'b0, 32'd0, 2'd0, 1'b0, 2'd1);
    idle(4);
    cycle(1'b0, 32'd0, 2'd1, 1'b1, 2'd0);
    cycle(1'b0, 32'd0, 2'd0, 1'b0, 2'd0);
    cycle(1'b0, 32'd0, 2'd0, 1'b0, 2'd2);
    idle(4);
    cycle(1'b0, 32'd0, 2'd2, 1'b0, 2'd0);
    cycle(1'b0, 32'd0, 2'd0, 1'b0, 2'd0);
    cycle(1'b0, 32'd0, 2'd0, 1'b0, 2'd0);
    cycle(1'b0, 32'd0, 2'd0, 1'b1, 2'd1);
    idle(4);
    $display("PART CHECK ERRORS %0d", tcam_part_check_pkg::errors);
    $finish;
  end

endmodule
