module tcam_write_pipe_entry (
  input pipe_clk,
  input pipe_rst_n,
  input pipe_rst_port_n,
  input test_enable,
  input load,
  input issue,
  input [2:0] load_target,
  input [12:0] load_addr,
  input [255:0] load_data,
  output reg busy_q,
  output ready,
  output reg [2:0] target_q,
  output reg [12:0] addr_q,
  output reg [255:0] data_q
);

  // entry state
  // The entry is ready three edges after its load, two after the partition
  // holding register took the same row. It is released at the ninth edge
  // after its slot was issued. The next load then comes at the tenth edge at
  // the earliest, after the slot's last use at A0.
  reg issued_q;
  reg [1:0] load_age_q;
  reg [3:0] issue_age_q;

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      busy_q <= 1'b0;
      issued_q <= 1'b0;
    end else if (load) begin
      busy_q <= 1'b1;
      issued_q <= 1'b0;
    end else if (issue) begin
      issued_q <= 1'b1;
    end else if (issued_q && issue_age_q == 4'd8) begin
      busy_q <= 1'b0;
      issued_q <= 1'b0;
    end
  end

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n)
      load_age_q <= 2'd0;
    else if (load)
      load_age_q <= 2'd0;
    else if (load_age_q != 2'd3)
      load_age_q <= load_age_q + 2'd1;
  end

  always @(posedge pipe_clk) begin
    if (!pipe_rst_n)
      issue_age_q <= 4'd9;
    else if (issue)
      issue_age_q <= 4'd0;
    else if (issue_age_q != 4'd9)
      issue_age_q <= issue_age_q + 4'd1;
  end

  assign ready = busy_q && !issued_q && load_age_q == 2'd3;

  // two-cycle rule
  always @(posedge pipe_clk) begin
    if (pipe_rst_port_n && load)
      assert (issue_age_q == 4'd9);
    if (pipe_rst_port_n && issue)
      assert (load_age_q == 2'd3);
  end

  // held row
  wire data_clk;

  tcam_clock_gate u_data_gate (
    .clk(pipe_clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always @(posedge data_clk) begin
    target_q <= load_target;
    addr_q <= load_addr;
    data_q <= load_data;
  end

endmodule
