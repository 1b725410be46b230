// Group table of sixteen banks, merged into one row register per slice quarter.
module mcr_table (
  input  logic         clk,
  input  logic         init_busy,
  input  logic [7:0]   init_row,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [11:0]  access_group,
  input  logic [255:0] write_data,
  output logic [255:0] row_q,
  output logic [5:0]   partial_q [4][8]   // [group][part]
);

  // GROUPS
  logic [255:0] merged_q [4];

  mcr_table_group #(.INDEX(2'd0)) u_group0 (
    .clk          (clk),
    .init_busy    (init_busy),
    .init_row     (init_row),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_group (access_group),
    .write_data   (write_data),
    .merged_q     (merged_q[0]),
    .partial_q    (partial_q[0])
  );

  mcr_table_group #(.INDEX(2'd1)) u_group1 (
    .clk          (clk),
    .init_busy    (init_busy),
    .init_row     (init_row),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_group (access_group),
    .write_data   (write_data),
    .merged_q     (merged_q[1]),
    .partial_q    (partial_q[1])
  );

  mcr_table_group #(.INDEX(2'd2)) u_group2 (
    .clk          (clk),
    .init_busy    (init_busy),
    .init_row     (init_row),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_group (access_group),
    .write_data   (write_data),
    .merged_q     (merged_q[2]),
    .partial_q    (partial_q[2])
  );

  mcr_table_group #(.INDEX(2'd3)) u_group3 (
    .clk          (clk),
    .init_busy    (init_busy),
    .init_row     (init_row),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_group (access_group),
    .write_data   (write_data),
    .merged_q     (merged_q[3]),
    .partial_q    (partial_q[3])
  );

  // QUARTER REGISTERS
  // Bits 64s+63:64s sit beside the job port of slice s.
  always_ff @(posedge clk) begin
    row_q <= merged_q[0] | merged_q[1] | merged_q[2] | merged_q[3];
  end

endmodule
