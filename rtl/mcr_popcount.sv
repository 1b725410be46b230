// Number of set bits of a word.
module mcr_popcount #(
  parameter int WIDTH = 32,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       bits,
  output logic [COUNT_WIDTH-1:0] count
);

  always_comb begin
    count = '0;
    for (int index = 0; index < WIDTH; index++)
      count += COUNT_WIDTH'(bits[index]);
  end

endmodule
