// Simulation model of the 128 x 64 register-file macro.
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input [63:0] wdata_in,
  input [6:0] raddr_in,
  input [6:0] waddr_in,
  input [63:0] wmask_in,
  input wen_in,
  input ren_in,
  input wclk,
  input rclk
);

  reg [63:0] rows [0:127];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // The write above is non-blocking, so a read of the row written at the
  // same edge returns the old word, as the macro does.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rows[raddr_in];
    end
  end

endmodule
