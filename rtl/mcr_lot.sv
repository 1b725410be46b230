// Leading-one tree that finds the two highest set bits of a 64-bit vector.
module mcr_lot (
  input  logic [63:0] bits,
  output logic [63:0] first_hot,
  output logic [63:0] second_hot,
  output logic [5:0]  first_index,
  output logic [5:0]  second_index,
  output logic        first_found,
  output logic        second_found
);

  // SATURATING COUNT OF SET BITS ABOVE EACH POSITION
  // Level k covers the 2**k positions above each bit, as a thermometer
  // (one or more, two or more), so the count never needs an adder.
  logic [63:0] above_one [0:6];
  logic [63:0] above_two [0:6];

  assign above_one[0] = {1'b0, bits[63:1]};
  assign above_two[0] = '0;

  for (genvar level = 0; level < 6; level++) begin : g_level
    localparam int DISTANCE = 1 << level;
    for (genvar position = 0; position < 64; position++) begin : g_position
      if (position + DISTANCE < 64) begin : g_merge
        assign above_one[level + 1][position] = above_one[level][position] | above_one[level][position + DISTANCE];
        assign above_two[level + 1][position] = above_two[level][position] | above_two[level][position + DISTANCE] | (above_one[level][position] & above_one[level][position + DISTANCE]);
      end else begin : g_pass
        assign above_one[level + 1][position] = above_one[level][position];
        assign above_two[level + 1][position] = above_two[level][position];
      end
    end
  end

  // FIRST AND SECOND BIT
  assign first_hot = bits & ~above_one[6];
  assign second_hot = bits & above_one[6] & ~above_two[6];
  assign first_found = |bits;
  assign second_found = |second_hot;

  // INDEX ENCODE
  always_comb begin
    first_index = '0;
    second_index = '0;
    for (int position = 0; position < 64; position++) begin
      first_index = first_index | ({6{first_hot[position]}} & 6'(position));
      second_index = second_index | ({6{second_hot[position]}} & 6'(position));
    end
  end

endmodule
