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

  // RESET AND INITIALISATION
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

  // One register per slice, placed beside it. These match ready_enable_q in
  // the ingress, so job_ready rises in the cycle the slices leave reset.
  always_ff @(posedge clk) begin
    slice_rst_n_q <= {4{~(rst_q | init_busy)}};
  end

  // INGRESS
  logic        head_valid;
  logic        head_sop;
  logic [63:0] head_data;
  logic        pop;

  mcr_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_q      (rst_q),
    .init_busy  (init_busy),
    .job_valid  (job_valid),
    .job_sop    (job_sop),
    .job_data   (job_data),
    .job_ready  (job_ready),
    .head_valid (head_valid),
    .head_sop   (head_sop),
    .head_data  (head_data),
    .pop        (pop)
  );

  // DECODER
  logic         credit_ok;
  logic         room_ok;
  logic         job_issue;
  logic         read_issue;
  logic         issue_job_q;
  logic         issue_table_write_q;
  logic         issue_table_read_q;
  logic         issue_reg_write_q;
  logic         issue_reg_read_q;
  logic [11:0]  issue_group_q;
  logic [2:0]   issue_target_q;
  logic [7:0]   issue_address_q;
  logic [31:0]  issue_word_q;
  logic [255:0] write_data_q;
  logic [2:0]   drop_beats_q;
  logic [1:0]   drop_packets_q;

  mcr_decoder u_decoder (
    .clk                 (clk),
    .rst_q               (rst_q),
    .head_valid          (head_valid),
    .head_sop            (head_sop),
    .head_data           (head_data),
    .pop                 (pop),
    .credit_ok           (credit_ok),
    .room_ok             (room_ok),
    .job_issue           (job_issue),
    .read_issue          (read_issue),
    .issue_job_q         (issue_job_q),
    .issue_table_write_q (issue_table_write_q),
    .issue_table_read_q  (issue_table_read_q),
    .issue_reg_write_q   (issue_reg_write_q),
    .issue_reg_read_q    (issue_reg_read_q),
    .issue_group_q       (issue_group_q),
    .issue_target_q      (issue_target_q),
    .issue_address_q     (issue_address_q),
    .issue_word_q        (issue_word_q),
    .write_data_q        (write_data_q),
    .drop_beats_q        (drop_beats_q),
    .drop_packets_q      (drop_packets_q)
  );

  // ISSUE
  logic [3:0]  slice_job_credit;
  logic        response_release;
  logic [15:0] credits;

  mcr_issue u_issue (
    .clk              (clk),
    .rst_q            (rst_q),
    .slice_job_credit (slice_job_credit),
    .job_issue        (job_issue),
    .read_issue       (read_issue),
    .response_release (response_release),
    .credit_ok        (credit_ok),
    .room_ok          (room_ok),
    .credits          (credits)
  );

  // GROUP TABLE
  logic [255:0] row_q;
  logic [5:0]   partial_q [4][8];

  mcr_table u_table (
    .clk          (clk),
    .init_busy    (init_busy),
    .init_row     (init_row),
    .access_valid (issue_job_q | issue_table_read_q | issue_table_write_q),
    .access_write (issue_table_write_q),
    .access_group (issue_group_q),
    .write_data   (write_data_q),
    .row_q        (row_q),
    .partial_q    (partial_q)
  );

  // LOOKUP PIPELINE
  // Jobs and reads follow their table access down the pipeline, so that each
  // reaches the slices or the response FIFO in the cycle its row does.
  logic [2:0]  job_pipe_q;
  logic [31:0] desc_pipe_q [3];
  logic [3:0]  table_read_pipe_q;
  logic [3:0]  slice_read_pipe_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      job_pipe_q <= '0;
      table_read_pipe_q <= '0;
      slice_read_pipe_q <= '0;
    end else begin
      job_pipe_q <= {job_pipe_q[1:0], issue_job_q};
      table_read_pipe_q <= {table_read_pipe_q[2:0], issue_table_read_q};
      slice_read_pipe_q <= {slice_read_pipe_q[2:0], issue_reg_read_q && issue_target_q != TARGET_TOP};
    end
  end

  always_ff @(posedge clk) begin
    desc_pipe_q[0] <= issue_word_q;
    desc_pipe_q[1] <= desc_pipe_q[0];
    desc_pipe_q[2] <= desc_pipe_q[1];
  end

  // SLICE JOB PORTS
  logic [3:0]  slice_job_valid_q;
  logic [31:0] slice_job_desc_q [4];

  always_ff @(posedge clk) begin
    if (rst_q)
      slice_job_valid_q <= '0;
    else
      slice_job_valid_q <= {4{job_pipe_q[2]}};
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++)
      slice_job_desc_q[slice] <= desc_pipe_q[2];
  end

  // SLICE REGISTER BUS
  logic [3:0]  slice_reg_valid_q;
  logic [3:0]  slice_reg_write_q;
  logic [7:0]  slice_reg_addr_q [4];
  logic [31:0] slice_reg_wdata_q [4];
  logic [3:0]  slice_reg_rvalid;
  logic [31:0] slice_reg_rdata [4];
  logic [3:0]  slice_reg_rvalid_q;
  logic [31:0] slice_reg_rdata_q [4];
  logic [31:0] slice_read_data;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (rst_q) begin
        slice_reg_valid_q[slice] <= 1'b0;
        slice_reg_rvalid_q[slice] <= 1'b0;
      end else begin
        slice_reg_valid_q[slice] <= (issue_reg_read_q | issue_reg_write_q) && issue_target_q == 3'(slice + 1);
        slice_reg_rvalid_q[slice] <= slice_reg_rvalid[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_reg_write_q[slice] <= issue_reg_write_q;
      slice_reg_addr_q[slice] <= issue_address_q;
      slice_reg_wdata_q[slice] <= issue_word_q;
      slice_reg_rdata_q[slice] <= slice_reg_rdata[slice];
    end
  end

  // Reads of targets 5 to 7 reach no slice and so return zero.
  always_comb begin
    slice_read_data = '0;
    for (int slice = 0; slice < 4; slice++)
      slice_read_data |= slice_reg_rdata_q[slice] & {32{slice_reg_rvalid_q[slice]}};
  end

  // COPY COUNT
  // The descriptor is taken from the copy beside slice 1, the nearest to
  // the east edge.
  logic       counted_valid;
  logic [8:0] counted_copies;

  mcr_copy_count u_copy_count (
    .clk       (clk),
    .rst_q     (rst_q),
    .job_valid (slice_job_valid_q[1]),
    .job_desc  (slice_job_desc_q[1]),
    .partial_q (partial_q),
    .cnt_valid (cnt_valid),
    .cnt_count (cnt_count),
    .cnt_desc  (cnt_desc),
    .counted_valid  (counted_valid),
    .counted_copies (counted_copies)
  );

  // TOP REGISTERS
  logic        top_read_valid;
  logic [31:0] top_read_data;

  mcr_top_regs u_top_regs (
    .clk               (clk),
    .rst_q             (rst_q),
    .issue_reg_write_q (issue_reg_write_q),
    .issue_reg_read_q  (issue_reg_read_q),
    .issue_target_q    (issue_target_q),
    .issue_address_q   (issue_address_q),
    .drop_beats_q      (drop_beats_q),
    .drop_packets_q    (drop_packets_q),
    .job_counted       (counted_valid),
    .copies_counted    (counted_copies),
    .credits           (credits),
    .read_valid        (top_read_valid),
    .read_data         (top_read_data)
  );

  // RESPONSES
  // Table, slice and top reads all land here four cycles after issue, so the
  // FIFO takes them in request order. The row register is zero in the
  // cycle of a register read, since no bank was read for it.
  mcr_rsp_fifo u_rsp_fifo (
    .clk            (clk),
    .rst_q          (rst_q),
    .write_valid    (table_read_pipe_q[3] | slice_read_pipe_q[3] | top_read_valid),
    .write_long     (table_read_pipe_q[3]),
    .write_data     ({row_q[255:32], row_q[31:0] | slice_read_data | top_read_data}),
    .release_record (response_release),
    .rsp_ready      (rsp_ready),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data)
  );

  // SLICES
  logic [7:0] scan_link [5];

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

endmodule
