// One group-table bank, 256 rows of 256 bits.
module mcr_tbank_mem (
  input  logic         clk,
  input  logic         select,
  input  logic         write,
  input  logic [7:0]   row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
