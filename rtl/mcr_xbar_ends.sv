// The first two and the last two set bits of a vector, one-hot.
module mcr_xbar_ends #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] next_last
);

  // PREFIX SCANS
  logic [WIDTH-1:0] one_below;
  logic [WIDTH-1:0] two_below;
  logic [WIDTH-1:0] one_above;
  logic [WIDTH-1:0] two_above;

  assign one_below[0] = 1'b0;
  assign two_below[0] = 1'b0;
  assign one_above[WIDTH - 1] = 1'b0;
  assign two_above[WIDTH - 1] = 1'b0;

  for (genvar index = 1; index < WIDTH; index++) begin : g_scan
    assign one_below[index] = one_below[index - 1] | bits[index - 1];
    assign two_below[index] = two_below[index - 1] | (bits[index - 1] & one_below[index - 1]);
    assign one_above[WIDTH - 1 - index] = one_above[WIDTH - index] | bits[WIDTH - index];
    assign two_above[WIDTH - 1 - index] = two_above[WIDTH - index] | (bits[WIDTH - index] & one_above[WIDTH - index]);
  end

  // PICKS
  assign first = bits & ~one_below;
  assign second = bits & one_below & ~two_below;
  assign last = bits & ~one_above;
  assign next_last = bits & one_above & ~two_above;

endmodule
