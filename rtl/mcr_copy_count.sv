// Copy-count sum and output register at the east edge.
module mcr_copy_count (
  input  logic        clk,
  input  logic        rst_q,
  input  logic        job_valid,
  input  logic [31:0] job_desc,
  input  logic [5:0]  partial_q [4][8],   // [group][part]
  output logic        cnt_valid,
  output logic [8:0]  cnt_count,
  output logic [31:0] cnt_desc,
  output logic        counted_valid,      // for the top's counters
  output logic [8:0]  counted_copies
);

  // SUM
  // Only the group that holds the row has nonzero partial counts, so the
  // groups are ORed rather than added.
  logic [5:0] part_count [8];
  logic [8:0] total;

  always_comb begin
    total = '0;
    for (int part = 0; part < 8; part++) begin
      part_count[part] = partial_q[0][part] | partial_q[1][part] | partial_q[2][part] | partial_q[3][part];
      total += {3'b000, part_count[part]};
    end
  end

  // OUTPUT REGISTER
  logic       cnt_valid_q;
  logic [8:0] cnt_count_q;
  logic [31:0] cnt_desc_q;

  always_ff @(posedge clk) begin
    if (rst_q)
      cnt_valid_q <= 1'b0;
    else
      cnt_valid_q <= job_valid;
  end

  // Count and descriptor are reset and held between jobs, so the east pins
  // never show an unknown value after reset.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      cnt_count_q <= '0;
      cnt_desc_q <= '0;
    end else if (job_valid) begin
      cnt_count_q <= total;
      cnt_desc_q <= job_desc;
    end
  end

  assign cnt_valid = cnt_valid_q;
  assign cnt_count = cnt_count_q;
  assign cnt_desc = cnt_desc_q;

  // COUNTER COPY
  // The top's JOBS and COPIES counters take their own copy of the count,
  // loaded at the same edge as the output register, which stands at the
  // east edge, far from them.
  logic       counted_valid_q;
  logic [8:0] counted_copies_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      counted_valid_q <= 1'b0;
      counted_copies_q <= '0;
    end else begin
      counted_valid_q <= job_valid;
      counted_copies_q <= job_valid ? total : 9'd0;
    end
  end

  assign counted_valid = counted_valid_q;
  assign counted_copies = counted_copies_q;

endmodule
