// Copy-rate check of one slice built with the package's number of peel lanes.
`timescale 1ns/1ps

module lanes_tb;

  import mcr_pkg::LANES;

  localparam int JOB_CREDITS = 12;
  localparam int EGRESS_LATENCY = 3;
  localparam int WARMUP = 300;
  localparam int WINDOW = 1000;
  localparam int DRAIN_LIMIT = 3000;

  logic clk = 1'b0;
  logic rst_n;
  logic job_valid;
  logic [63:0] job_map;
  logic [31:0] job_desc;
  logic job_credit;
  logic reg_rvalid;
  logic [31:0] reg_rdata;
  logic [7:0] req_valid;
  logic [23:0] req_port;
  logic [7:0] desc_valid;
  logic [255:0] desc;
  logic [63:0] nonempty;
  logic [7:0] scan_out;

  mcr_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_valid      (job_valid),
    .job_map        (job_map),
    .job_desc       (job_desc),
    .job_credit     (job_credit),
    .reg_valid      (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (8'd0),
    .reg_wdata      (32'd0),
    .reg_rvalid     (reg_rvalid),
    .reg_rdata      (reg_rdata),
    .egr_req_valid  (req_valid),
    .egr_req_port   (req_port),
    .egr_desc_valid (desc_valid),
    .egr_desc       (desc),
    .egr_nonempty   (nonempty),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;

  // SCOREBOARD
  bit [31:0] port_q [64][$];
  int backlog;
  int errors;
  int cycle;
  int credits;
  bit sending;
  bit [31:0] tag;
  longint delivered;
  bit [63:0] requested_prev;
  bit [7:0] pipe_valid [4];
  bit [5:0] pipe_port [4][8];
  int rr_ptr [8];

  function automatic void mismatch(string what);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, what);
  endfunction

  task automatic step();
    bit [63:0] flags;
    bit [63:0] requested;
    int slot;

    cycle++;
    flags = nonempty;

    // responses to the requests of EGRESS_LATENCY cycles ago
    slot = (cycle + 1) % 4;
    for (int b = 0; b < 8; b++) begin
      if (!pipe_valid[slot][b]) begin
        if (desc_valid[b] !== 1'b0 && cycle > 20)
          mismatch($sformatf("desc_valid[%0d] with no request", b));
        continue;
      end
      if (desc_valid[b] === 1'b1) begin
        int p = pipe_port[slot][b];
        bit [31:0] got = desc[32*b +: 32];
        if (port_q[p].size() == 0)
          mismatch($sformatf("port %0d delivered %h with nothing expected", p, got));
        else if (got !== port_q[p].pop_front())
          mismatch($sformatf("port %0d delivered %h out of order", p, got));
        else
          backlog--;
        delivered++;
      end
    end
    pipe_valid[slot] = '0;

    // credits and jobs
    if (job_credit === 1'b1)
      credits++;
    job_valid = sending && credits > 0;
    job_map = '1;
    job_desc = tag;
    if (job_valid) begin
      credits--;
      for (int p = 0; p < 64; p++)
        port_q[p].push_back(tag);
      backlog += 64;
      tag++;
    end

    // every lane pulls a flagged port, one not asked for last cycle when it can
    requested = '0;
    req_valid = '0;
    for (int b = 0; b < 8; b++) begin
      int pick = -1;
      for (int i = 0; i < 8 && pick < 0; i++) begin
        int k = (rr_ptr[b] + i) % 8;
        if (flags[8 * k + b] && !requested_prev[8 * k + b])
          pick = k;
      end
      for (int i = 0; i < 8 && pick < 0; i++)
        if (flags[8 * i + b])
          pick = i;
      if (pick >= 0) begin
        req_valid[b] = 1'b1;
        req_port[3*b +: 3] = 3'(pick);
        rr_ptr[b] = (pick + 1) % 8;
        requested[8 * pick + b] = 1'b1;
        pipe_valid[cycle % 4][b] = 1'b1;
        pipe_port[cycle % 4][b] = 6'(8 * pick + b);
      end
    end
    requested_prev = requested;
  endtask

  initial begin
    longint base;
    real rate;
    real needed;
    int start;

    errors = 0;
    cycle = -1;
    credits = JOB_CREDITS;
    sending = 1'b0;
    tag = 32'h0100_0000;
    delivered = 0;
    backlog = 0;
    requested_prev = '0;
    rst_n = 1'b0;
    job_valid = 1'b0;
    job_map = '0;
    job_desc = '0;
    req_valid = '0;
    req_port = '0;
    for (int i = 0; i < 4; i++)
      pipe_valid[i] = '0;
    for (int b = 0; b < 8; b++)
      rr_ptr[b] = 0;

    repeat (10) @(posedge clk);
    #0.001 rst_n = 1'b1;
    repeat (10) @(posedge clk);

    sending = 1'b1;
    repeat (WARMUP) begin
      @(posedge clk);
      #0.001 step();
    end
    base = delivered;
    repeat (WINDOW) begin
      @(posedge clk);
      #0.001 step();
    end
    rate = real'(delivered - base) / real'(WINDOW);
    needed = LANES < 4 ? 2.0 * LANES : 8.0;
    $display("FIGURE lanes_%0d_copy_rate %0.3f", LANES, rate);

    sending = 1'b0;
    start = cycle;
    while (backlog != 0 && cycle - start < DRAIN_LIMIT) begin
      @(posedge clk);
      #0.001 step();
    end
    if (backlog != 0)
      mismatch($sformatf("%0d copies never delivered", backlog));
    if (rate < needed)
      mismatch($sformatf("with %0d lanes the slice delivered %0.3f copies per cycle, below %0.1f", LANES, rate, needed));
    if (errors == 0) begin
      $display("LANES PASS");
    end else begin
      $display("LANES FAIL (%0d mismatches)", errors);
      $error("lanes check failed");
    end
    $finish;
  end

endmodule
