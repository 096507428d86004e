// Lowest set bit

module ccs_first_one #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first,
  output logic             any
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] below [LEVELS + 1];

  // Build the prefix OR in log depth
  always_comb begin
    below[0] = bits;
    for (int level = 0; level < LEVELS; level++) begin
      below[level + 1] = below[level] | (below[level] << (1 << level));
    end
  end

  // Keep bits with nothing set below them
  assign first = bits & ~(below[LEVELS] << 1);
  assign any = below[LEVELS][WIDTH-1];

endmodule
