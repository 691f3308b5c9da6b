module tcam_part_slot (
  input clk,
  input reset,
  input lookup,
  input write,
  input [5:0] key_row,
  input [5:0] write_row,
  input write_sel,
  input [255:0] hold0,
  input [255:0] hold1,
  output ce,
  output we,
  output [5:0] addr,
  output [255:0] write_data
);

  // p0 registers of one memory
  reg ram_ce_q;
  reg ram_we_q;
  reg [5:0] ram_addr_q;
  reg ram_sel_q;

  always @(posedge clk) begin
    if (reset) begin
      ram_ce_q <= 1'b0;
      ram_we_q <= 1'b0;
    end else begin
      ram_ce_q <= lookup | write;
      ram_we_q <= write;
    end
  end

  always @(posedge clk) begin
    ram_addr_q <= lookup ? key_row : write_row;
    ram_sel_q <= write_sel;
  end

  assign ce = ram_ce_q;
  assign we = ram_we_q;
  assign addr = ram_addr_q;

  // The holding registers reach wd_in through this select on a two-cycle
  // path, so the selected register must not load at the write edge or the
  // edge before, which the top checks where it sends the slots.
  assign write_data = ram_sel_q ? hold1 : hold0;

endmodule
