// Copy rates and stalls of one slice built with the package's number of peel lanes.
`timescale 1ns/1ps

module lanes_tb;

  import mcr_pkg::LANES;

  localparam int JOB_CREDITS = 12;
  localparam int QUEUE_DEPTH = 32;
  localparam int EGRESS_LATENCY = 3;
  localparam int WARMUP = 300;
  localparam int WINDOW = 2000;
  localparam int DRAIN_LIMIT = 3000;
  localparam bit [7:0] OCC_BASE = 8'h40;

  logic clk = 1'b0;
  logic rst_n;
  logic job_valid;
  logic [63:0] job_map;
  logic [31:0] job_desc;
  logic job_credit;
  logic reg_valid;
  logic [7:0] reg_addr;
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
    .reg_valid      (reg_valid),
    .reg_write      (1'b0),
    .reg_addr       (reg_addr),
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
  bit [31:0] tag;
  longint delivered;
  bit [63:0] requested_prev;
  bit [7:0] pipe_valid [4];
  bit [5:0] pipe_port [4][8];
  int rr_ptr [8];

  // JOB SOURCE
  // Jobs wait in job_q until the slice has a credit. A rate case keeps it topped up from its
  // groups in turn.
  bit [63:0] job_q [$];
  bit [63:0] groups [$];
  int next_group;
  bit feeding;

  // EGRESS HOLD AND REGISTER READS
  bit [63:0] held;
  bit read_pending;
  bit [7:0] read_address;
  bit read_done;
  bit [31:0] read_data;

  bit [63:0] rng;

  function automatic int below(int n);
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return int'(rng[63:32] % n);
  endfunction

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

    // register port
    if (reg_rvalid === 1'b1) begin
      read_data = reg_rdata;
      read_done = 1'b1;
    end
    reg_valid = read_pending;
    reg_addr = read_address;
    read_pending = 1'b0;

    // credits and jobs
    if (job_credit === 1'b1)
      credits++;
    while (feeding && job_q.size() < 2) begin
      job_q.push_back(groups[next_group]);
      next_group = (next_group + 1) % groups.size();
    end
    job_valid = job_q.size() != 0 && credits > 0;
    job_map = '0;
    job_desc = tag;
    if (job_valid) begin
      job_map = job_q.pop_front();
      credits--;
      for (int p = 0; p < 64; p++)
        if (job_map[p])
          port_q[p].push_back(tag);
      backlog += $countones(job_map);
      tag++;
    end

    // Every lane asks in every cycle: for a flagged port not asked for last cycle, else for any
    // flagged port, else for the next port that is not held.
    requested = '0;
    req_valid = '0;
    for (int b = 0; b < 8; b++) begin
      int pick = -1;
      for (int i = 0; i < 8 && pick < 0; i++) begin
        int k = (rr_ptr[b] + i) % 8;
        if (flags[8 * k + b] && !requested_prev[8 * k + b] && !held[8 * k + b])
          pick = k;
      end
      for (int i = 0; i < 8 && pick < 0; i++)
        if (flags[8 * i + b] && !held[8 * i + b])
          pick = i;
      for (int i = 0; i < 8 && pick < 0; i++) begin
        int k = (rr_ptr[b] + i) % 8;
        if (!held[8 * k + b])
          pick = k;
      end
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

  task automatic run(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.001 step();
    end
  endtask

  task automatic read_register(bit [7:0] address);
    read_pending = 1'b1;
    read_address = address;
    read_done = 1'b0;
    while (!read_done)
      run(1);
  endtask

  // Every job taken and every copy delivered.
  task automatic drain(string name);
    int start = cycle;
    while ((job_q.size() != 0 || backlog != 0) && cycle - start < DRAIN_LIMIT)
      run(1);
    if (job_q.size() != 0 || backlog != 0)
      mismatch($sformatf("%s: %0d jobs not taken and %0d copies not delivered after %0d cycles",
                         name, job_q.size(), backlog, DRAIN_LIMIT));
  endtask

  // RATE CASES
  task automatic rate_case(string name);
    longint base;
    real rate;
    real needed;
    next_group = 0;
    feeding = 1'b1;
    run(WARMUP);
    base = delivered;
    run(WINDOW);
    feeding = 1'b0;
    rate = real'(delivered - base) / real'(WINDOW);
    needed = LANES < 4 ? 2.0 * LANES : 8.0;
    $display("FIGURE lanes_%0d_%s %0.3f", LANES, name, rate);
    // The window's edges cut through the pulls in flight, which moves the count by a few
    // copies, so one cycle's copies are allowed.
    if (real'(delivered - base) < needed * real'(WINDOW - 1))
      mismatch($sformatf("%s: with %0d lanes the slice delivered %0.3f copies per cycle, below %0.1f",
                         name, LANES, rate, needed));
    drain(name);
  endtask

  function automatic bit [63:0] ports_per_bank(int count);
    bit [63:0] map = '0;
    for (int b = 0; b < 8; b++)
      for (int n = 0; n < count; n++) begin
        int k = below(8);
        while (map[8 * k + b])
          k = (k + 1) % 8;
        map[8 * k + b] = 1'b1;
      end
    return map;
  endfunction

  // FULL PORT
  // A local port is never pulled. When it is full, one job meets it and 36 jobs without it
  // follow. Only the lane that holds the waiting copy may stop, so the slice must take all 36 and
  // deliver their copies while the port stays full.
  localparam int FULL_PORT = 20;
  localparam int OTHER_JOBS = 36;
  localparam int OTHER_LIMIT = 300;
  localparam bit [63:0] OTHER_MAP = (64'd1 << 1) | (64'd1 << 14) | (64'd1 << 31) | (64'd1 << 50) | (64'd1 << 61);

  function automatic string local_ports(bit [63:0] ports);
    string text = "";
    for (int p = 63; p >= 0; p--)
      if (ports[p])
        text = text == "" ? $sformatf("%0d", p) : $sformatf("%s, %0d", text, p);
    return {"{", text, "}"};
  endfunction

  task automatic full_port_case(int full_port, bit [63:0] shape, bit [63:0] other_map, inout string stalled);
    int start;
    int waiting;
    string name = $sformatf("full port %0d, job %s", full_port, local_ports(shape));
    held = 64'd1 << full_port;
    repeat (QUEUE_DEPTH)
      job_q.push_back(64'd1 << full_port);
    start = cycle;
    do begin
      run(10);
      read_register(OCC_BASE + full_port);
    end while (read_data != QUEUE_DEPTH && cycle - start < 500);
    if (read_data != QUEUE_DEPTH)
      mismatch($sformatf("OCC of port %0d reads %0d, not %0d", full_port, read_data, QUEUE_DEPTH));

    // the job that meets the full port, then the jobs without it
    job_q.push_back(shape);
    repeat (OTHER_JOBS)
      job_q.push_back(other_map);
    start = cycle;
    do begin
      run(1);
      waiting = 0;
      for (int p = 0; p < 64; p++)
        if (other_map[p])
          waiting += port_q[p].size();
    end while ((job_q.size() != 0 || waiting != 0) && cycle - start < OTHER_LIMIT);
    if (job_q.size() == 0 && waiting == 0) begin
      $display("NOTE %s: all %0d later jobs %s taken and their copies delivered in %0d cycles",
               name, OTHER_JOBS, local_ports(other_map), cycle - start);
      read_register(OCC_BASE + full_port);
      if (read_data != QUEUE_DEPTH)
        mismatch($sformatf("OCC of the full port reads %0d while it is never pulled", read_data));
    end else begin
      $display("NOTE %s: after %0d cycles %0d jobs not taken, %0d copies of the later jobs %s not delivered",
               name, OTHER_LIMIT, job_q.size(), waiting, local_ports(other_map));
      stalled = {stalled, " (", name, ")"};
    end
    if (nonempty[full_port] !== 1'b1)
      mismatch("the flag of the full port fell while it was never pulled");

    // the port pulled again: every copy arrives, in order
    held = '0;
    drain(name);
  endtask

  // FULL PORT IN A WIDE JOB
  // Local port 42 is full, and the job that meets it holds six other ports, of which the 36 later
  // jobs share port 37.
  localparam int WIDE_PORT = 42;
  localparam bit [63:0] WIDE_SHAPE = (64'd1 << 61) | (64'd1 << 51) | (64'd1 << 43) | (64'd1 << WIDE_PORT) |
                                     (64'd1 << 37) | (64'd1 << 29) | (64'd1 << 10);
  localparam bit [63:0] WIDE_OTHER_MAP = (64'd1 << 37) | (64'd1 << 15) | (64'd1 << 17) | (64'd1 << 23) | (64'd1 << 52);

  // TWO FULL PORTS
  // Local ports 20 and 12 are never pulled. One job meets both with a port behind them that
  // the 36 later jobs share; only its lane may stop.
  localparam int SECOND_PORT = 12;
  localparam bit [63:0] TWO_SHAPE = (64'd1 << 21) | (64'd1 << FULL_PORT) | (64'd1 << SECOND_PORT) | (64'd1 << 2);
  localparam bit [63:0] SHARING_MAP = (64'd1 << 2) | (64'd1 << 31) | (64'd1 << 50) | (64'd1 << 61);

  task automatic two_full_ports_case();
    int start;
    int waiting;
    held = (64'd1 << FULL_PORT) | (64'd1 << SECOND_PORT);
    repeat (QUEUE_DEPTH) begin
      job_q.push_back(64'd1 << FULL_PORT);
      job_q.push_back(64'd1 << SECOND_PORT);
    end
    start = cycle;
    do begin
      run(10);
      read_register(OCC_BASE + SECOND_PORT);
    end while (read_data != QUEUE_DEPTH && cycle - start < 800);
    job_q.push_back(TWO_SHAPE);
    repeat (OTHER_JOBS)
      job_q.push_back(SHARING_MAP);
    start = cycle;
    do begin
      run(1);
      waiting = 0;
      for (int p = 0; p < 64; p++)
        if (SHARING_MAP[p])
          waiting += port_q[p].size();
    end while ((job_q.size() != 0 || waiting != 0) && cycle - start < OTHER_LIMIT);
    if (job_q.size() == 0 && waiting == 0)
      $display("NOTE two full ports, job {21, 20, 12, 2}: all %0d later jobs taken and their copies delivered in %0d cycles",
               OTHER_JOBS, cycle - start);
    else
      mismatch($sformatf("two full ports, job {21, 20, 12, 2}: after %0d cycles %0d jobs not taken, %0d copies of the later jobs not delivered",
                         OTHER_LIMIT, job_q.size(), waiting));
    held = '0;
    drain("two full ports");
  endtask

  // ROOM RACE
  // Local port 20 is full and a job {20} waits for it in its lane. The port is pulled once, and
  // a job {21, 20, 14} arrives at each offset around that pull, followed by 36 jobs that share
  // port 14. The copy for 20 that the job's lane peels while the room is taken may then wait,
  // but the lane must go on with the rest of the job, so that the 36 jobs are taken.
  localparam int RACE_PULL = 12;
  localparam int RACE_OFFSETS = 24;
  localparam bit [63:0] RACE_SHAPE = (64'd1 << 21) | (64'd1 << FULL_PORT) | (64'd1 << 14);

  task automatic room_race_case(int offset, inout string stalled);
    int start;
    int waiting;
    held = 64'd1 << FULL_PORT;
    repeat (QUEUE_DEPTH)
      job_q.push_back(64'd1 << FULL_PORT);
    start = cycle;
    do begin
      run(10);
      read_register(OCC_BASE + FULL_PORT);
    end while (read_data != QUEUE_DEPTH && cycle - start < 500);
    if (read_data != QUEUE_DEPTH)
      mismatch($sformatf("OCC of port %0d reads %0d, not %0d", FULL_PORT, read_data, QUEUE_DEPTH));
    job_q.push_back(64'd1 << FULL_PORT);
    run(20);

    start = cycle;
    do begin
      if (cycle - start == offset) begin
        job_q.push_back(RACE_SHAPE);
        repeat (OTHER_JOBS)
          job_q.push_back(OTHER_MAP);
      end
      held = (cycle - start == RACE_PULL) ? 64'd0 : 64'd1 << FULL_PORT;
      run(1);
      waiting = 0;
      for (int p = 0; p < 64; p++)
        if (OTHER_MAP[p])
          waiting += port_q[p].size();
    end while ((cycle - start <= offset || job_q.size() != 0 || waiting != 0) && cycle - start < OTHER_LIMIT);
    if (job_q.size() != 0 || waiting != 0) begin
      $display("NOTE room race, job {21, 20, 14} %0d cycles from the pull: after %0d cycles %0d jobs not taken, %0d copies of the later jobs not delivered",
               offset - RACE_PULL, OTHER_LIMIT, job_q.size(), waiting);
      stalled = $sformatf("%s %0d", stalled, offset - RACE_PULL);
    end
    held = '0;
    drain($sformatf("room race, offset %0d", offset - RACE_PULL));
  endtask

  initial begin
    bit [63:0] shapes [10];
    string stalled = "";

    errors = 0;
    cycle = -1;
    credits = JOB_CREDITS;
    tag = 32'h0100_0000;
    delivered = 0;
    backlog = 0;
    requested_prev = '0;
    feeding = 1'b0;
    next_group = 0;
    held = '0;
    read_pending = 1'b0;
    read_address = '0;
    read_done = 1'b0;
    read_data = '0;
    rst_n = 1'b0;
    job_valid = 1'b0;
    job_map = '0;
    job_desc = '0;
    reg_valid = 1'b0;
    reg_addr = '0;
    req_valid = '0;
    req_port = '0;
    for (int i = 0; i < 4; i++)
      pipe_valid[i] = '0;
    for (int b = 0; b < 8; b++)
      rr_ptr[b] = 0;

    repeat (10) @(posedge clk);
    #0.001 rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // jobs to all ports
    groups = '{64'hffff_ffff_ffff_ffff};
    rate_case("copy_rate");

    // one port in each bank, each bank's port turning with the group
    groups.delete();
    for (int v = 0; v < 8; v++) begin
      bit [63:0] map;
      map = '0;
      for (int b = 0; b < 8; b++)
        map[8 * ((b + v) % 8) + b] = 1'b1;
      groups.push_back(map);
    end
    rate_case("balanced_rate_a");

    // the same ports gathered, so that each group holds the one before it: one to eight ports in
    // each bank
    for (int v = 1; v < 8; v++)
      groups[v] = groups[v] | groups[v - 1];
    rate_case("balanced_rate_nested");

    // two groups with two ports in each bank, whose pairs meet in bank 3
    groups = '{64'h4108_0009_50a6_3680, 64'h4a01_4032_2184_9408};
    rate_case("balanced_rate_b");

    // four random groups with one to four ports in each bank
    for (int count = 1; count <= 4; count++)
      for (int seed = 1; seed <= 3; seed++) begin
        rng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(count);
        groups.delete();
        repeat (4)
          groups.push_back(ports_per_bank(count));
        rate_case($sformatf("balanced_rate_%0d_seed_%0d", count, seed));
      end

    // full port, with the job that meets it in each shape
    shapes[0] = 64'd1 << FULL_PORT;
    shapes[1] = shapes[0] | 64'd1 << 3;
    shapes[2] = shapes[0] | 64'd1 << 45;
    shapes[3] = shapes[2] | 64'd1 << 59;
    shapes[4] = shapes[3] | 64'd1 << 3;
    shapes[5] = shapes[2] | 64'd1 << 3;
    shapes[6] = shapes[1] | 64'd1 << 9;
    shapes[7] = shapes[4] | 64'd1 << 9;
    // the full port peeled in a pair ahead of ports that the later jobs share
    shapes[8] = shapes[0] | 64'd1 << 21 | 64'd1 << 14;
    shapes[9] = shapes[0] | 64'd1 << 45 | 64'd1 << 14 | 64'd1 << 1;
    foreach (shapes[k])
      full_port_case(FULL_PORT, shapes[k], OTHER_MAP, stalled);
    // the full port in the middle of a wide job
    full_port_case(WIDE_PORT, WIDE_SHAPE, WIDE_OTHER_MAP, stalled);
    if (stalled != "")
      mismatch($sformatf("jobs without the full port stopped behind it after the jobs%s", stalled));
    two_full_ports_case();
    stalled = "";
    for (int offset = 0; offset < RACE_OFFSETS; offset++)
      room_race_case(offset, stalled);
    if (stalled != "")
      mismatch($sformatf("room race: jobs without the full port stopped behind it when the job {21, 20, 14} came at offsets%s from the pull", stalled));
    else
      $display("NOTE room race: all %0d offsets from %0d to %0d cycles of the pull passed", RACE_OFFSETS, -RACE_PULL, RACE_OFFSETS - 1 - RACE_PULL);

    if (errors == 0) begin
      $display("LANES PASS");
    end else begin
      $display("LANES FAIL (%0d mismatches)", errors);
      $error("lanes check failed");
    end
    $finish;
  end

endmodule
