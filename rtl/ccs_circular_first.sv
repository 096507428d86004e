// Lowest set bit at or after a start mask

module ccs_circular_first #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] bits,
  input  logic [WIDTH-1:0] start_mask,
  output logic [WIDTH-1:0] first,
  output logic             any
);

  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] wrapped_first;
  logic             masked_any;

  // Search both ranges at once and choose at the end
  ccs_first_one #(.WIDTH(WIDTH)) u_masked (
    .bits(bits & start_mask),
    .first(masked_first),
    .any(masked_any)
  );

  ccs_first_one #(.WIDTH(WIDTH)) u_wrapped (
    .bits(bits),
    .first(wrapped_first),
    .any(any)
  );

  assign first = masked_any ? masked_first : wrapped_first;

endmodule
