// Copy-count sum and output register at the east edge.
module mcr_copy_count (
  input  logic        clk,
  input  logic        rst_q,
  input  logic        job_valid,
  input  logic [31:0] job_desc,
  input  logic [6:0]  partial_q [4][4],   // [group][quarter]
  output logic        cnt_valid,
  output logic [8:0]  cnt_count,
  output logic [31:0] cnt_desc
);

  // SUM
  // Only the group that holds the row has nonzero partial counts, so the
  // groups are ORed rather than added.
  logic [6:0] quarter_count [4];
  logic [8:0] total;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++)
      quarter_count[quarter] = partial_q[0][quarter] | partial_q[1][quarter] | partial_q[2][quarter] | partial_q[3][quarter];
  end

  assign total = ({2'b00, quarter_count[0]} + {2'b00, quarter_count[1]}) + ({2'b00, quarter_count[2]} + {2'b00, quarter_count[3]});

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

  always_ff @(posedge clk) begin
    cnt_count_q <= total;
    cnt_desc_q <= job_desc;
  end

  assign cnt_valid = cnt_valid_q;
  assign cnt_count = cnt_count_q;
  assign cnt_desc = cnt_desc_q;

endmodule
