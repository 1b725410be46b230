// Queue-bank storage, one 128 x 64 register-file macro.
module mcr_qbank_mem (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .wdata_in(write_data),
    .raddr_in(read_row),
    .waddr_in(write_row),
    .wmask_in(write_mask),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .wclk(clk),
    .rclk(clk)
  );

endmodule
