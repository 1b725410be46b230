// Top level of the multicast replicator: job decoder, group table and four slices.
module mcr_top
  import mcr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // JOB STREAM
  input  logic         job_valid,
  input  logic         job_sop,
  input  logic [63:0]  job_data,
  output logic         job_ready,

  // RESPONSE STREAM
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,

  // COPY COUNT
  output logic         cnt_valid,
  output logic [8:0]   cnt_count,
  output logic [31:0]  cnt_desc,

  // EGRESS
  input  logic [7:0]   egr0_req_valid,
  input  logic [23:0]  egr0_req_port,
  output logic [7:0]   egr0_desc_valid,
  output logic [255:0] egr0_desc,
  output logic [63:0]  egr0_nonempty,
  input  logic [7:0]   egr1_req_valid,
  input  logic [23:0]  egr1_req_port,
  output logic [7:0]   egr1_desc_valid,
  output logic [255:0] egr1_desc,
  output logic [63:0]  egr1_nonempty,
  input  logic [7:0]   egr2_req_valid,
  input  logic [23:0]  egr2_req_port,
  output logic [7:0]   egr2_desc_valid,
  output logic [255:0] egr2_desc,
  output logic [63:0]  egr2_nonempty,
  input  logic [7:0]   egr3_req_valid,
  input  logic [23:0]  egr3_req_port,
  output logic [7:0]   egr3_desc_valid,
  output logic [255:0] egr3_desc,
  output logic [63:0]  egr3_nonempty,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET
  logic rst_q;
  logic init_busy;
  logic [7:0] init_row;
  logic [3:0] slice_rst_n_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end else if (init_busy) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hff)
        init_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    slice_rst_n_q <= {4{~(rst_q | init_busy)}};
  end

  // GROUP TABLE
  logic [255:0] row_q;
  logic [6:0]   partial_q [4][4];

  mcr_table u_table (
    .clk          (clk),
    .init_busy    (init_busy),
    .init_row     (init_row),
    .access_valid (1'b0),
    .access_write (1'b0),
    .access_group (12'h000),
    .write_data   ('0),
    .row_q        (row_q),
    .partial_q    (partial_q)
  );

  // SLICE PORTS
  logic [3:0]  slice_job_valid_q;
  logic [31:0] slice_job_desc_q [4];
  logic [3:0]  slice_job_credit;
  logic [3:0]  slice_reg_valid_q;
  logic [3:0]  slice_reg_write_q;
  logic [7:0]  slice_reg_addr_q [4];
  logic [31:0] slice_reg_wdata_q [4];
  logic [3:0]  slice_reg_rvalid;
  logic [31:0] slice_reg_rdata [4];
  logic [7:0]  scan_link [5];

  assign slice_job_valid_q = '0;
  assign slice_job_desc_q = '{default: '0};
  assign slice_reg_valid_q = '0;
  assign slice_reg_write_q = '0;
  assign slice_reg_addr_q = '{default: '0};
  assign slice_reg_wdata_q = '{default: '0};

  // SLICES
  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[4];

  mcr_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[0]),
    .job_valid      (slice_job_valid_q[0]),
    .job_map        (row_q[63:0]),
    .job_desc       (slice_job_desc_q[0]),
    .job_credit     (slice_job_credit[0]),
    .reg_valid      (slice_reg_valid_q[0]),
    .reg_write      (slice_reg_write_q[0]),
    .reg_addr       (slice_reg_addr_q[0]),
    .reg_wdata      (slice_reg_wdata_q[0]),
    .reg_rvalid     (slice_reg_rvalid[0]),
    .reg_rdata      (slice_reg_rdata[0]),
    .egr_req_valid  (egr0_req_valid),
    .egr_req_port   (egr0_req_port),
    .egr_desc_valid (egr0_desc_valid),
    .egr_desc       (egr0_desc),
    .egr_nonempty   (egr0_nonempty),
    .scan_en        (scan_en),
    .scan_in        (scan_link[0]),
    .scan_out       (scan_link[1])
  );

  mcr_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[1]),
    .job_valid      (slice_job_valid_q[1]),
    .job_map        (row_q[127:64]),
    .job_desc       (slice_job_desc_q[1]),
    .job_credit     (slice_job_credit[1]),
    .reg_valid      (slice_reg_valid_q[1]),
    .reg_write      (slice_reg_write_q[1]),
    .reg_addr       (slice_reg_addr_q[1]),
    .reg_wdata      (slice_reg_wdata_q[1]),
    .reg_rvalid     (slice_reg_rvalid[1]),
    .reg_rdata      (slice_reg_rdata[1]),
    .egr_req_valid  (egr1_req_valid),
    .egr_req_port   (egr1_req_port),
    .egr_desc_valid (egr1_desc_valid),
    .egr_desc       (egr1_desc),
    .egr_nonempty   (egr1_nonempty),
    .scan_en        (scan_en),
    .scan_in        (scan_link[1]),
    .scan_out       (scan_link[2])
  );

  mcr_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[2]),
    .job_valid      (slice_job_valid_q[2]),
    .job_map        (row_q[191:128]),
    .job_desc       (slice_job_desc_q[2]),
    .job_credit     (slice_job_credit[2]),
    .reg_valid      (slice_reg_valid_q[2]),
    .reg_write      (slice_reg_write_q[2]),
    .reg_addr       (slice_reg_addr_q[2]),
    .reg_wdata      (slice_reg_wdata_q[2]),
    .reg_rvalid     (slice_reg_rvalid[2]),
    .reg_rdata      (slice_reg_rdata[2]),
    .egr_req_valid  (egr2_req_valid),
    .egr_req_port   (egr2_req_port),
    .egr_desc_valid (egr2_desc_valid),
    .egr_desc       (egr2_desc),
    .egr_nonempty   (egr2_nonempty),
    .scan_en        (scan_en),
    .scan_in        (scan_link[2]),
    .scan_out       (scan_link[3])
  );

  mcr_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[3]),
    .job_valid      (slice_job_valid_q[3]),
    .job_map        (row_q[255:192]),
    .job_desc       (slice_job_desc_q[3]),
    .job_credit     (slice_job_credit[3]),
    .reg_valid      (slice_reg_valid_q[3]),
    .reg_write      (slice_reg_write_q[3]),
    .reg_addr       (slice_reg_addr_q[3]),
    .reg_wdata      (slice_reg_wdata_q[3]),
    .reg_rvalid     (slice_reg_rvalid[3]),
    .reg_rdata      (slice_reg_rdata[3]),
    .egr_req_valid  (egr3_req_valid),
    .egr_req_port   (egr3_req_port),
    .egr_desc_valid (egr3_desc_valid),
    .egr_desc       (egr3_desc),
    .egr_nonempty   (egr3_nonempty),
    .scan_en        (scan_en),
    .scan_in        (scan_link[3]),
    .scan_out       (scan_link[4])
  );

  // OUTPUTS
  assign job_ready = 1'b0;
  assign rsp_valid = 1'b0;
  assign rsp_data = '0;
  assign cnt_valid = 1'b0;
  assign cnt_count = '0;
  assign cnt_desc = '0;

endmodule
