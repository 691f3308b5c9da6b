package tcam_part_check_pkg;
  int errors = 0;
endpackage

module tcam_part_check (
  input logic pipe_clk,
  input logic enable,
  input logic key_valid,
  input logic [31:0] wr_ram,
  input logic [1:0] wr_mask,
  input logic wr_sel,
  input logic [1:0] hold_load
);

  // A memory write presented in one cycle is written at the next edge but
  // one, a mask write three edges later. Both read a holding register on a
  // two-cycle path, so that register must not load at the write edge or the
  // edge before.
  logic ram_write_q = 1'b0;
  logic ram_sel_q = 1'b0;
  logic [2:0] mask_write_q = 3'd0;
  logic [2:0] mask_sel_q = 3'd0;
  string name = $sformatf("%m");

  function automatic void fail(string text);
    tcam_part_check_pkg::errors++;
    if (tcam_part_check_pkg::errors <= 10)
      $display("MISMATCH at %0.3f ns in %s: %s", $realtime, name, text);
  endfunction

  always @(posedge pipe_clk) begin
    if (enable) begin
      if (key_valid && (wr_ram != 32'd0 || wr_mask != 2'd0))
        fail("a slot holds a key and a write");
      if (wr_ram != 32'd0 && hold_load[wr_sel])
        fail("holding register loaded at the memory write's p0 edge");
      if (ram_write_q && hold_load[ram_sel_q])
        fail("holding register loaded at the memory write edge");
      if (mask_write_q[1] && hold_load[mask_sel_q[1]])
        fail("holding register loaded the edge before a mask write");
      if (mask_write_q[2] && hold_load[mask_sel_q[2]])
        fail("holding register loaded at the mask write edge");
    end
    ram_write_q <= enable && wr_ram != 32'd0;
    ram_sel_q <= wr_sel;
    mask_write_q <= {mask_write_q[1:0], enable && wr_mask != 2'd0};
    mask_sel_q <= {mask_sel_q[1:0], wr_sel};
  end

endmodule
