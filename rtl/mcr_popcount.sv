// Number of set bits of a word, as a balanced adder tree.
module mcr_popcount #(
  parameter int WIDTH = 64,               // power of two
  parameter int LEVELS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic [LEVELS:0]  count
);

  // ADDER TREE
  genvar level, index;
  for (level = 1; level <= LEVELS; level++) begin : g_level
    logic [level:0] sum [WIDTH >> level];
    for (index = 0; index < (WIDTH >> level); index++) begin : g_node
      if (level == 1) begin : g_leaf
        assign sum[index] = {1'b0, bits[2 * index]} + {1'b0, bits[2 * index + 1]};
      end else begin : g_inner
        assign sum[index] = {1'b0, g_level[level - 1].sum[2 * index]} + {1'b0, g_level[level - 1].sum[2 * index + 1]};
      end
    end
  end

  assign count = g_level[LEVELS].sum[0];

endmodule
