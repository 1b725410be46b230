// Four group-table banks with their address register, merge and partial counts.
module mcr_table_group #(
  parameter logic [1:0] INDEX = 2'd0      // group bits 11:10 served here
) (
  input  logic         clk,
  input  logic         init_busy,
  input  logic [7:0]   init_row,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [11:0]  access_group,
  input  logic [255:0] write_data,
  output logic [255:0] merged_q,
  output logic [5:0]   partial_q [8]      // set bits per 32-bit part
);

  // ADDRESS REGISTER
  logic [3:0] select_q;
  logic       write_q;
  logic [7:0] row_q;

  always_ff @(posedge clk) begin
    if (init_busy) begin
      select_q <= 4'b1111;
      write_q <= 1'b1;
      row_q <= init_row;
    end else begin
      select_q <= 4'b0000;
      if (access_valid && access_group[11:10] == INDEX)
        select_q[access_group[9:8]] <= 1'b1;
      write_q <= access_write;
      row_q <= access_group[7:0];
    end
  end

  // BANKS
  logic [255:0] read_data [4];

  mcr_tbank_mem u_bank0 (
    .clk        (clk),
    .select     (select_q[0]),
    .write      (write_q),
    .row        (row_q),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  mcr_tbank_mem u_bank1 (
    .clk        (clk),
    .select     (select_q[1]),
    .write      (write_q),
    .row        (row_q),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  mcr_tbank_mem u_bank2 (
    .clk        (clk),
    .select     (select_q[2]),
    .write      (write_q),
    .row        (row_q),
    .write_data (write_data),
    .read_data  (read_data[2])
  );

  mcr_tbank_mem u_bank3 (
    .clk        (clk),
    .select     (select_q[3]),
    .write      (write_q),
    .row        (row_q),
    .write_data (write_data),
    .read_data  (read_data[3])
  );

  // MERGE
  // A bank that was not read this access still shows its last row, so
  // every output is masked with the select of the read, one cycle late.
  logic [3:0]   read_select_q;
  logic [255:0] merged;

  always_ff @(posedge clk) begin
    read_select_q <= select_q & ~{4{write_q}};
  end

  always_comb begin
    merged = '0;
    for (int bank = 0; bank < 4; bank++)
      merged |= read_data[bank] & {256{read_select_q[bank]}};
  end

  always_ff @(posedge clk) begin
    merged_q <= merged;
  end

  // PARTIAL COUNTS
  logic [5:0] partial [8];

  for (genvar part = 0; part < 8; part++) begin : g_part
    mcr_popcount #(.WIDTH(32)) u_count (
      .bits  (merged_q[32 * part +: 32]),
      .count (partial[part])
    );
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

endmodule
