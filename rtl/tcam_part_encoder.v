module tcam_part_encoder #(
  parameter WIDTH = 512
) (
  input [WIDTH-1:0] match,
  output hit,
  output [8:0] index
);

  reg [511:0] found;
  reg [512*9-1:0] position;
  integer level;
  integer node;

  // Each level folds pairs in place into the lower half, and node j is written
  // only after nodes 2j and 2j+1 were read. The lower node of a pair wins.
  always @* begin
    found = 512'd0;
    found[WIDTH-1:0] = match;
    position = {512*9{1'b0}};
    for (level = 0; level < 9; level = level + 1) begin
      for (node = 0; node < (256 >> level); node = node + 1) begin
        position[9*node +: 9] = found[2*node] ? position[18*node +: 9] : (position[18*node+9 +: 9] | (9'd1 << level));
        found[node] = found[2*node] | found[2*node+1];
      end
    end
  end

  assign hit = found[0];
  assign index = position[8:0];

endmodule
