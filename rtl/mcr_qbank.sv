// One queue bank: staging, queue state of eight ports, storage and egress read.
module mcr_qbank (
  input  logic             clk,
  input  logic             rst_q,
  input  logic             scan_en,

  // COPIES FROM THE CROSSBAR
  input  logic [1:0]       push_valid,
  input  logic [1:0][2:0]  push_port,
  input  logic [1:0][31:0] push_desc,
  output logic [7:0]       port_room,          // reserved below queue depth
  output logic [1:0]       stage_room,         // room for one, for two

  // EGRESS LANE
  input  logic             egr_req_valid,
  input  logic [2:0]       egr_req_port,
  output logic             egr_desc_valid,
  output logic [31:0]      egr_desc,
  output logic [7:0]       egr_nonempty,

  // STATISTICS
  output logic             copy_written,
  output logic             desc_pulled,
  output logic             request_empty,
  output logic [7:0][5:0]  occupancy
);

  logic        write_enable;
  logic [6:0]  write_row;
  logic [63:0] write_mask;
  logic [63:0] write_data;
  logic        read_enable;
  logic [6:0]  read_row;
  logic [63:0] read_data;

  assign write_enable = 1'b0;
  assign write_row = '0;
  assign write_mask = '0;
  assign write_data = '0;
  assign read_enable = 1'b0;
  assign read_row = '0;

  mcr_qbank_mem u_mem (
    .clk(clk),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_mask(write_mask),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_data(read_data)
  );

  assign port_room = '0;
  assign stage_room = '0;
  assign egr_desc_valid = 1'b0;
  assign egr_desc = read_data[31:0];
  assign egr_nonempty = '0;
  assign copy_written = 1'b0;
  assign desc_pulled = 1'b0;
  assign request_empty = 1'b0;
  assign occupancy = '0;

endmodule
