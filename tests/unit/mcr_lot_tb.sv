// Unit bench of the two-bit leading-one tree against a plain search.
module mcr_lot_tb;

  localparam int TRIALS = 200000;

  logic [63:0] bits;
  logic [63:0] first_hot;
  logic [63:0] second_hot;
  logic [5:0]  first_index;
  logic [5:0]  second_index;
  logic        first_found;
  logic        second_found;

  mcr_lot dut (
    .bits(bits),
    .first_hot(first_hot),
    .second_hot(second_hot),
    .first_index(first_index),
    .second_index(second_index),
    .first_found(first_found),
    .second_found(second_found)
  );

  // VECTORS
  // Dense, sparse, one-bit and two-bit vectors, so every count of set bits
  // from zero up is well covered.
  function automatic logic [63:0] pick_vector(input int trial);
    logic [63:0] vector;
    case (trial % 5)
      0: vector = {$urandom, $urandom};
      1: vector = {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
      2: vector = 64'd1 << $urandom_range(0, 63);
      3: vector = (64'd1 << $urandom_range(0, 63)) | (64'd1 << $urandom_range(0, 63));
      default: vector = (trial % 97 == 0) ? 64'd0 : {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
    endcase
    return vector;
  endfunction

  initial begin
    int errors;
    errors = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      int found;
      int expected_first;
      int expected_second;

      bits = pick_vector(trial);
      #1;
      found = 0;
      expected_first = -1;
      expected_second = -1;
      for (int position = 63; position >= 0; position--) begin
        if (bits[position]) begin
          if (found == 0) begin
            expected_first = position;
          end else if (found == 1) begin
            expected_second = position;
          end
          found++;
        end
      end

      if (first_found != (expected_first >= 0) || second_found != (expected_second >= 0)
          || (expected_first >= 0 && (first_index != 6'(expected_first) || first_hot != 64'd1 << expected_first))
          || (expected_first < 0 && first_hot != 64'd0)
          || (expected_second >= 0 && (second_index != 6'(expected_second) || second_hot != 64'd1 << expected_second))
          || (expected_second < 0 && second_hot != 64'd0)) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR bits %h: first %0d/%0d, second %0d/%0d", bits, first_index, expected_first, second_index, expected_second);
        end
      end
    end
    if (errors == 0) begin
      $display("PASS: %0d vectors", TRIALS);
    end else begin
      $display("FAIL: %0d of %0d vectors", errors, TRIALS);
    end
    $finish;
  end

endmodule
