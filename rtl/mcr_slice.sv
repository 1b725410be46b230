// Slice partition: job FIFO, peel lanes, crossbar and eight queue banks.
module mcr_slice
  import mcr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // JOBS
  input  logic         job_valid,
  input  logic [63:0]  job_map,
  input  logic [31:0]  job_desc,
  output logic         job_credit,

  // REGISTERS
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [31:0]  reg_rdata,

  // EGRESS
  input  logic [7:0]   egr_req_valid,
  input  logic [23:0]  egr_req_port,
  output logic [7:0]   egr_desc_valid,
  output logic [255:0] egr_desc,
  output logic [63:0]  egr_nonempty,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // QUEUE BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [7:0] port_room;
    logic [1:0] stage_room;
    logic copy_written;
    logic desc_pulled;
    logic request_empty;
    logic [7:0][5:0] occupancy;

    mcr_qbank u_bank (
      .clk(clk),
      .rst_q(rst_q),
      .scan_en(scan_en),
      .push_valid(2'b00),
      .push_port('0),
      .push_desc('0),
      .port_room(port_room),
      .stage_room(stage_room),
      .egr_req_valid(egr_req_valid[bank]),
      .egr_req_port(egr_req_port[3*bank +: 3]),
      .egr_desc_valid(egr_desc_valid[bank]),
      .egr_desc(egr_desc[32*bank +: 32]),
      .egr_nonempty(egr_nonempty[8*bank +: 8]),
      .copy_written(copy_written),
      .desc_pulled(desc_pulled),
      .request_empty(request_empty),
      .occupancy(occupancy)
    );
  end

  // UNUSED IN SKELETON
  assign job_credit = 1'b0;
  assign reg_rvalid = 1'b0;
  assign reg_rdata = '0;

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = scan_in;

endmodule
