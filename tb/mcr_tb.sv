// Self-checking top-level testbench of the multicast replicator.
`timescale 1ns/1ps

module mcr_tb;

  // SIZES FROM THE SPECIFICATION
  localparam int LANES = 6;
  localparam int JOB_CREDITS = 12;
  localparam int QUEUE_DEPTH = 32;
  localparam int EGRESS_LATENCY = 3;
  localparam int FLAG_LAG = 2;
  localparam int RESET_CYCLES = 8;
  localparam int INIT_CYCLES = 256;
  localparam int RSP_DEPTH = 4;
  localparam int TOP_REVISION = 0;
  localparam int SLICE_REVISION = 0;
  localparam int READY_LIMIT = 270;
  localparam int QUIET_CYCLES = 64;
  localparam int PORTS = 256;
  localparam int GROUPS = 4096;

  // The specification counts its 64 quiet cycles from the end of a job's flight, which the ports
  // do not show. We take a job as landed SETTLE_CYCLES after its count when no port was over
  // QUEUE_DEPTH, or DRAINED_CYCLES after the last descriptor when every expected copy was pulled.
  localparam int SETTLE_CYCLES = 400;
  localparam int DRAINED_CYCLES = 128;

  // OPCODES AND REGISTERS
  localparam bit [3:0] OP_JOB = 4'h1;
  localparam bit [3:0] OP_TABLE_WRITE = 4'h2;
  localparam bit [3:0] OP_TABLE_READ = 4'h3;
  localparam bit [3:0] OP_REG_WRITE = 4'h4;
  localparam bit [3:0] OP_REG_READ = 4'h5;

  localparam int C_JOBS = 0;
  localparam int C_COPIES = 1;
  localparam int C_DROP_BEATS = 2;
  localparam int C_DROP_PKTS = 3;
  localparam int COUNTERS = 16;           // slice s: 4 + 3s copies, pulls, empty

  localparam bit [15:0] FULL_CREDITS = {4{4'(JOB_CREDITS)}};

  // DUT
  logic clk;
  logic rst_n;
  logic job_valid;
  logic job_ready;
  logic job_sop;
  logic [63:0] job_data;
  logic rsp_valid;
  logic rsp_ready;
  logic [63:0] rsp_data;
  logic cnt_valid;
  logic [8:0] cnt_count;
  logic [31:0] cnt_desc;
  logic [3:0][7:0] req_valid;
  logic [3:0][23:0] req_port;
  logic [3:0][7:0] desc_valid;
  logic [3:0][255:0] desc;
  logic [3:0][63:0] nonempty;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  mcr_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_sop         (job_sop),
    .job_data        (job_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .cnt_valid       (cnt_valid),
    .cnt_count       (cnt_count),
    .cnt_desc        (cnt_desc),
    .egr0_req_valid  (req_valid[0]),
    .egr0_req_port   (req_port[0]),
    .egr0_desc_valid (desc_valid[0]),
    .egr0_desc       (desc[0]),
    .egr0_nonempty   (nonempty[0]),
    .egr1_req_valid  (req_valid[1]),
    .egr1_req_port   (req_port[1]),
    .egr1_desc_valid (desc_valid[1]),
    .egr1_desc       (desc[1]),
    .egr1_nonempty   (nonempty[1]),
    .egr2_req_valid  (req_valid[2]),
    .egr2_req_port   (req_port[2]),
    .egr2_desc_valid (desc_valid[2]),
    .egr2_desc       (desc[2]),
    .egr2_nonempty   (nonempty[2]),
    .egr3_req_valid  (req_valid[3]),
    .egr3_req_port   (req_port[3]),
    .egr3_desc_valid (desc_valid[3]),
    .egr3_desc       (desc[3]),
    .egr3_nonempty   (nonempty[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN CONTROL
  string test_name;
  bit log_on;
  int max_errors;
  int max_cycles;
  int errors;
  bit [63:0] rng;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[63:32];
  endfunction

  function automatic int below(int n);
    return int'(rand32() % n);
  endfunction

  function automatic bit chance(int pct);
    return below(100) < pct;
  endfunction

  function automatic bit [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic bit [255:0] rand_row(int pct);
    bit [255:0] row = '0;
    for (int p = 0; p < PORTS; p++)
      row[p] = chance(pct);
    return row;
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches, test %s)", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endfunction

  // Every mismatch comes here. The run ends after max_errors of them.
  int cycle;

  function automatic void mismatch(string what);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, what);
    if (errors >= max_errors)
      finish_run();
  endfunction

  // CLOCK
  int period_ps;

  initial begin
    real period_ns;
    int high_ps;
    int low_ps;
    clk = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // MODEL OF THE BLOCK
  bit [255:0] table_model [GROUPS];
  bit tw_active;
  bit [11:0] tw_group;
  int tw_beats;
  bit [255:0] tw_row;

  typedef struct packed {
    bit [8:0] count;
    bit [31:0] desc;
  } count_t;

  count_t count_q [$];
  bit [31:0] port_q [PORTS][$];
  int backlog_total;
  int overfull_ports;

  longint ctr_val [COUNTERS];
  longint ctr_total [COUNTERS];           // events since reset, a bound that no clear can break
  bit ctr_fuzzy [COUNTERS];
  int ctr_clear_cycle [COUNTERS];

  typedef enum int {R_EXACT, R_CTR, R_OCC, R_CREDITS} rsp_kind_t;

  typedef struct {
    bit [63:0] data;
    bit [63:0] mask;
    rsp_kind_t kind;
    int ctr;
    longint value;
    longint ahead;                        // events of the packets ahead of the read
    longint shown;                        // events the ports showed before the read
    bit shown_on;
    int unsettled;                        // jobs since the block was last idle
    int decoded;
    bit settled;
    int target;
    int addr;
    int beat;
  } rsp_t;

  rsp_t rsp_q [$];

  function automatic int slice_ctr(int s, int k);
    return 4 + 3 * s + k;
  endfunction

  function automatic bit egress_ctr(int ctr);
    return ctr >= 4 && (ctr - 4) % 3 != 0;
  endfunction

  function automatic bit job_ctr(int ctr);
    return ctr == C_JOBS || ctr == C_COPIES || (ctr >= 4 && (ctr - 4) % 3 == 0);
  endfunction

  function automatic string ctr_name(int ctr);
    string names [4] = '{"JOBS", "COPIES", "DROP_BEATS", "DROP_PKTS"};
    string slice_names [3] = '{"COPIES", "PULLS", "EMPTY"};
    if (ctr < 4)
      return $sformatf("top %s", names[ctr]);
    return $sformatf("slice %0d %s", (ctr - 4) / 3, slice_names[(ctr - 4) % 3]);
  endfunction

  function automatic void count_event(int ctr, longint amount);
    ctr_val[ctr] += amount;
    ctr_total[ctr] += amount;
  endfunction

  function automatic void port_push(int p, bit [31:0] d);
    port_q[p].push_back(d);
    backlog_total++;
    if (port_q[p].size() == QUEUE_DEPTH + 1)
      overfull_ports++;
  endfunction

  function automatic bit [31:0] port_pop(int p);
    bit [31:0] d = port_q[p].pop_front();
    backlog_total--;
    if (port_q[p].size() == QUEUE_DEPTH)
      overfull_ports--;
    return d;
  endfunction

  // CYCLE STATE
  bit rst_prev;
  int reset_left;
  int reset_a;
  int reset_b;
  int first_reset_a;
  bit ready_pending;
  int ready_cycle;
  bit job_since_reset;
  bit armed;
  bit settled;
  bit settled_prev;
  int last_job_cycle;
  int last_overfull_cycle;
  int last_delivery_cycle;
  int last_req_cycle;
  int ready_low_run;
  bit forbid_counts;
  bit beat_at_ready;
  bit request_at_ready;

  // JOB STREAM DRIVER
  typedef struct packed {
    bit sop;
    bit [63:0] data;
  } beat_t;

  beat_t beat_q [$];
  bit offering;
  beat_t offer;
  int gap_pct;

  // RESPONSE STREAM DRIVER
  int rsp_pct;
  bit rsp_hold_low;
  bit rsp_valid_prev;
  bit rsp_ready_prev;
  bit [63:0] rsp_data_prev;

  // EGRESS DRIVER
  typedef enum int {E_OFF, E_SMART, E_RANDOM, E_ALL} egr_mode_t;

  egr_mode_t egr_mode;
  int egr_pct;
  bit hold_port [PORTS];
  bit script_valid [4][8];
  bit [2:0] script_port [4][8];
  int rr_ptr [4][8];
  bit [2:0] last_port [4][8];

  typedef struct packed {
    bit valid;
    bit ignored;
    bit must_hit;
    bit [7:0] port;
  } req_t;

  req_t req_pipe [4][4][8];
  bit [PORTS-1:0] flags_now;
  bit [PORTS-1:0] flags_prev;
  bit [PORTS-1:0] req_now;
  bit [PORTS-1:0] req_prev;
  int outstanding [PORTS];

  // EVENTS SHOWN AT THE PORTS
  longint shown [COUNTERS];
  longint shown_before [COUNTERS];        // as of the end of the previous cycle
  bit shown_cleared [COUNTERS];
  bit shown_check;
  int jobs_unsettled;
  int last_count_cycle;
  int last_pull_cycle [4];
  int last_empty_cycle [4];
  bit [63:0] last_rsp_data;

  // FIGURES
  longint delivered [4];

  // DECODER MODEL
  function automatic void reg_expect(int target, int addr);
    rsp_t e;
    e.data = '0;
    e.mask = '1;
    e.kind = R_EXACT;
    e.ctr = 0;
    e.value = 0;
    e.ahead = 0;
    e.shown = 0;
    e.shown_on = 1'b0;
    e.unsettled = jobs_unsettled;
    e.decoded = cycle;
    e.settled = settled;
    e.target = target;
    e.addr = addr;
    e.beat = 0;
    if (target == 0) begin
      case (addr)
        0, 2, 4, 6: begin
          e.kind = R_CTR;
          e.ctr = addr / 2;
        end
        8: e.data = {32'd0, 8'(TOP_REVISION), 8'd0, 8'(JOB_CREDITS), 8'(LANES)};
        9: begin
          e.kind = R_CREDITS;
          e.data = {48'd0, FULL_CREDITS};
          e.mask = 64'hffff_ffff_0000_ffff;
        end
        default: ;
      endcase
    end else if (target <= 4) begin
      int s = target - 1;
      if (addr <= 5 && addr % 2 == 0) begin
        e.kind = R_CTR;
        e.ctr = slice_ctr(s, addr / 2);
      end else if (addr == 8) begin
        e.data = {32'd0, 8'(SLICE_REVISION), 8'(EGRESS_LATENCY), 8'(JOB_CREDITS), 8'(LANES)};
      end else if (addr >= 8'h40 && addr <= 8'h7f) begin
        e.kind = R_OCC;
        e.ctr = 64 * s + addr - 8'h40;
        e.data = 64'(port_q[e.ctr].size());
        e.mask = 64'hffff_ffff_0000_003f;
      end
    end
    if (e.kind == R_CTR) begin
      e.value = ctr_val[e.ctr];
      e.ahead = ctr_total[e.ctr];
      e.shown = shown_before[e.ctr];
      e.shown_on = shown_check && !shown_cleared[e.ctr];
    end
    rsp_q.push_back(e);
  endfunction

  function automatic void reg_write(int target, int addr);
    int ctr = -1;
    if (target == 0 && addr <= 6 && addr % 2 == 0)
      ctr = addr / 2;
    else if (target >= 1 && target <= 4 && addr <= 4 && addr % 2 == 0)
      ctr = slice_ctr(target - 1, addr / 2);
    if (ctr < 0)
      return;
    ctr_val[ctr] = 0;
    ctr_clear_cycle[ctr] = cycle;
    shown_cleared[ctr] = 1'b1;
    if (job_ctr(ctr))
      ctr_fuzzy[ctr] = !settled;
    else if (egress_ctr(ctr))
      ctr_fuzzy[ctr] = cycle - last_req_cycle < QUIET_CYCLES;
    else
      ctr_fuzzy[ctr] = 1'b0;
  endfunction

  function automatic void run_job(bit [11:0] group, bit [31:0] d);
    bit [255:0] row = table_model[group];
    int n = $countones(row);
    count_q.push_back({9'(n), d});
    count_event(C_JOBS, 1);
    count_event(C_COPIES, n);
    for (int s = 0; s < 4; s++)
      count_event(slice_ctr(s, 0), $countones(row[64*s +: 64]));
    for (int p = 0; p < PORTS; p++)
      if (row[p])
        port_push(p, d);
    last_job_cycle = cycle;
    job_since_reset = 1'b1;
    jobs_unsettled++;
  endfunction

  function automatic void decode(bit sop, bit [63:0] data);
    if (!sop) begin
      if (tw_active) begin
        tw_row[64*tw_beats +: 64] = data;
        tw_beats++;
        if (tw_beats == 4) begin
          table_model[tw_group] = tw_row;
          tw_active = 1'b0;
        end
      end else begin
        count_event(C_DROP_BEATS, 1);
      end
      return;
    end
    if (tw_active) begin
      count_event(C_DROP_PKTS, 1);
      count_event(C_DROP_BEATS, 1 + tw_beats);
      tw_active = 1'b0;
    end
    case (data[63:60])
      OP_JOB: run_job(data[43:32], data[31:0]);
      OP_TABLE_WRITE: begin
        tw_active = 1'b1;
        tw_group = data[11:0];
        tw_beats = 0;
        tw_row = '0;
      end
      OP_TABLE_READ: begin
        for (int k = 0; k < 4; k++) begin
          rsp_t e;
          e.data = table_model[data[11:0]][64*k +: 64];
          e.mask = '1;
          e.kind = R_EXACT;
          e.ctr = 0;
          e.value = 0;
          e.ahead = 0;
          e.shown = 0;
          e.shown_on = 1'b0;
          e.unsettled = 0;
          e.decoded = cycle;
          e.settled = settled;
          e.target = -1;
          e.addr = int'(data[11:0]);
          e.beat = k;
          rsp_q.push_back(e);
        end
      end
      OP_REG_WRITE: begin
        if (data[58:56] > 3'd4) begin
          count_event(C_DROP_PKTS, 1);
          count_event(C_DROP_BEATS, 1);
        end else begin
          reg_write(int'(data[58:56]), int'(data[55:48]));
        end
      end
      OP_REG_READ: reg_expect(int'(data[58:56]), int'(data[55:48]));
      default: begin
        count_event(C_DROP_PKTS, 1);
        count_event(C_DROP_BEATS, 1);
      end
    endcase
  endfunction

  // RESET OF THE MODEL
  function automatic void clear_counters();
    for (int k = 0; k < COUNTERS; k++) begin
      ctr_val[k] = 0;
      ctr_total[k] = 0;
      ctr_fuzzy[k] = 1'b0;
      ctr_clear_cycle[k] = -1000;
      shown[k] = 0;
      shown_before[k] = 0;
      shown_cleared[k] = 1'b0;
    end
  endfunction

  function automatic void model_reset_start();
    tw_active = 1'b0;
    jobs_unsettled = 0;
    for (int g = 0; g < GROUPS; g++)
      table_model[g] = '0;
    clear_counters();
  endfunction

  function automatic void model_reset_egress();
    for (int p = 0; p < PORTS; p++) begin
      port_q[p].delete();
      outstanding[p] = 0;
    end
    backlog_total = 0;
    overfull_ports = 0;
    clear_counters();
  endfunction

  // CHECKS ON THE OUTPUTS OF ONE CYCLE
  function automatic bit in_reset_window(int c);
    return first_reset_a >= 0 && c >= reset_a && (ready_pending || c < ready_cycle);
  endfunction

  function automatic void check_unknown();
    if ($isunknown({job_ready, rsp_valid, rsp_data, cnt_valid, cnt_count, cnt_desc, scan_out}))
      mismatch($sformatf("X or Z on an output: job_ready %b rsp_valid %b rsp_data %h cnt_valid %b cnt_count %h cnt_desc %h scan_out %b",
                         job_ready, rsp_valid, rsp_data, cnt_valid, cnt_count, cnt_desc, scan_out));
    for (int s = 0; s < 4; s++)
      if ($isunknown({desc_valid[s], desc[s], nonempty[s]}))
        mismatch($sformatf("X or Z on the egress outputs of slice %0d: desc_valid %b nonempty %h desc %h",
                           s, desc_valid[s], nonempty[s], desc[s]));
    if (cnt_count > 9'd256)
      mismatch($sformatf("cnt_count %0d exceeds 256", cnt_count));
  endfunction

  function automatic void check_reset_ports(int c, bit rst_now);
    if (!ready_pending && c != ready_cycle)
      return;
    if (ready_pending && c >= reset_a + 1) begin
      if (job_ready !== 1'b0)
        mismatch($sformatf("job_ready %b during reset or initialisation (reset from cycle %0d)", job_ready, reset_a));
      if (rst_now && c - reset_b > READY_LIMIT)
        mismatch($sformatf("job_ready still low %0d cycles after reset ended in cycle %0d", c - reset_b, reset_b));
    end
    if (c >= reset_a + 2) begin
      if (cnt_valid !== 1'b0)
        mismatch($sformatf("cnt_valid %b during reset or initialisation", cnt_valid));
      if (rsp_valid !== 1'b0)
        mismatch($sformatf("rsp_valid %b during reset or initialisation", rsp_valid));
    end
  endfunction

  function automatic void check_reset_egress(int c);
    if (first_reset_a < 0 || c < reset_a + 4)
      return;
    if (ready_pending || c <= ready_cycle + EGRESS_LATENCY - 1)
      for (int s = 0; s < 4; s++)
        if (desc_valid[s] !== 8'd0)
          mismatch($sformatf("egr%0d_desc_valid %b during reset or initialisation", s, desc_valid[s]));
    if (!job_since_reset)
      for (int s = 0; s < 4; s++)
        if (nonempty[s] !== 64'd0)
          mismatch($sformatf("egr%0d_nonempty %h before any copy since reset", s, nonempty[s]));
  endfunction

  function automatic void check_count(int c);
    if (cnt_valid !== 1'b1)
      return;
    last_job_cycle = c;
    last_count_cycle = c;
    shown[C_JOBS]++;
    shown[C_COPIES] += cnt_count;
    if (forbid_counts)
      mismatch("a count left while the job waited behind a blocked read");
    if (count_q.size() == 0) begin
      mismatch($sformatf("cnt_valid with no job outstanding (count %0d desc %h)", cnt_count, cnt_desc));
      return;
    end
    begin
      count_t e = count_q.pop_front();
      if (cnt_count !== e.count || cnt_desc !== e.desc)
        mismatch($sformatf("copy count %0d desc %h, expected %0d desc %h", cnt_count, cnt_desc, e.count, e.desc));
    end
    if (log_on)
      $display("LOG CNT %0d %0d %08h", c, cnt_count, cnt_desc);
  endfunction

  function automatic void check_egress(int c);
    int slot = (c + 1) % 4;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 8; b++) begin
        req_t r = req_pipe[slot][s][b];
        bit dv = desc_valid[s][b];
        req_pipe[slot][s][b] = '0;
        if (!r.valid || r.ignored) begin
          if (desc_valid[s][b] !== 1'b0 && first_reset_a >= 0 && c >= first_reset_a + 4)
            mismatch($sformatf("egr%0d_desc_valid[%0d] %b with no request %0d cycles before",
                               s, b, desc_valid[s][b], EGRESS_LATENCY));
          continue;
        end
        outstanding[r.port]--;
        if ($isunknown(desc_valid[s][b])) begin
          mismatch($sformatf("egr%0d_desc_valid[%0d] unknown in a response", s, b));
        end else if (dv) begin
          bit [31:0] got = desc[s][32*b +: 32];
          if (port_q[r.port].size() == 0) begin
            mismatch($sformatf("port %0d (slice %0d local %0d) delivered %h with nothing expected",
                               r.port, s, r.port % 64, got));
          end else begin
            bit [31:0] want = port_pop(r.port);
            if (got !== want)
              mismatch($sformatf("port %0d (slice %0d local %0d) delivered %h, expected %h",
                                 r.port, s, r.port % 64, got, want));
          end
          count_event(slice_ctr(s, 1), 1);
          shown[slice_ctr(s, 0)]++;
          shown[slice_ctr(s, 1)]++;
          delivered[s]++;
          last_delivery_cycle = c;
          last_pull_cycle[s] = c;
          if (log_on)
            $display("LOG DESC %0d %0d %0d %08h", c, s, r.port % 64, got);
        end else begin
          if (r.must_hit)
            mismatch($sformatf("port %0d (slice %0d local %0d) answered empty although the specification promises a descriptor",
                               r.port, s, r.port % 64));
          count_event(slice_ctr(s, 2), 1);
          shown[slice_ctr(s, 2)]++;
          last_empty_cycle[s] = c;
          if (log_on)
            $display("LOG EMPTY %0d %0d %0d", c, s, r.port % 64);
        end
        for (int k = 1; k < 3; k++)
          if (c - ctr_clear_cycle[slice_ctr(s, k)] < QUIET_CYCLES)
            ctr_fuzzy[slice_ctr(s, k)] = 1'b1;
      end
    end
  endfunction

  // Flags of the previous cycle: it takes the responses of this cycle to know every request up to
  // FLAG_LAG cycles before it.
  function automatic void check_flags_settled(int c);
    if (!settled_prev || in_reset_window(c - 1))
      return;
    for (int p = 0; p < PORTS; p++)
      if (flags_prev[p] != (port_q[p].size() != 0))
        mismatch($sformatf("egr%0d_nonempty[%0d] was %b in cycle %0d with %0d descriptors expected in the queue",
                           p / 64, p % 64, flags_prev[p], c - 1, port_q[p].size()));
  endfunction

  function automatic void check_response(int c);
    rsp_t e;
    bit exact;
    string what;
    if (rsp_q.size() == 0) begin
      mismatch($sformatf("response beat %h with no read outstanding", rsp_data));
      return;
    end
    e = rsp_q.pop_front();
    last_rsp_data = rsp_data;
    if (e.target < 0)
      what = $sformatf("table read of group %0d beat %0d", e.addr, e.beat);
    else
      what = $sformatf("register read of target %0d address %02h", e.target, e.addr);
    case (e.kind)
      R_EXACT:
        if ((rsp_data & e.mask) !== (e.data & e.mask))
          mismatch($sformatf("%s returned %h, expected %h (mask %h)", what, rsp_data, e.data, e.mask));
      R_CTR: begin
        if (ctr_fuzzy[e.ctr])
          exact = 1'b0;
        else if (job_ctr(e.ctr))
          exact = e.settled;
        else if (egress_ctr(e.ctr))
          exact = e.settled && last_req_cycle < e.decoded - QUIET_CYCLES;
        else
          exact = 1'b1;
        if (rsp_data[63:32] !== 32'd0)
          mismatch($sformatf("%s (%s) has bits 63:32 set: %h", what, ctr_name(e.ctr), rsp_data));
        else if (exact && rsp_data[31:0] !== e.value[31:0])
          mismatch($sformatf("%s (%s) returned %0d, expected %0d", what, ctr_name(e.ctr), rsp_data[31:0], e.value));
        else if (!exact && job_ctr(e.ctr) && longint'(rsp_data[31:0]) > e.ahead)
          mismatch($sformatf("%s (%s) returned %0d, more than the %0d events of the jobs ahead of it",
                             what, ctr_name(e.ctr), rsp_data[31:0], e.ahead));
        else if (!exact && longint'(rsp_data[31:0]) > ctr_total[e.ctr])
          mismatch($sformatf("%s (%s) returned %0d, more than the %0d events since reset",
                             what, ctr_name(e.ctr), rsp_data[31:0], ctr_total[e.ctr]));
        if (e.shown_on && longint'(rsp_data[31:0]) < e.shown)
          mismatch($sformatf("%s (%s) returned %0d, fewer than the %0d events shown at the ports before it was accepted",
                             what, ctr_name(e.ctr), rsp_data[31:0], e.shown));
      end
      R_OCC: begin
        exact = e.settled && last_req_cycle < e.decoded - QUIET_CYCLES;
        if (rsp_data[63:6] !== 58'd0)
          mismatch($sformatf("%s (OCC) has bits 63:6 set: %h", what, rsp_data));
        else if (exact && rsp_data[5:0] !== e.data[5:0])
          mismatch($sformatf("%s (OCC of port %0d) returned %0d, expected %0d", what, e.ctr, rsp_data[5:0], e.data));
        else if (!exact && rsp_data[5:0] > QUEUE_DEPTH)
          mismatch($sformatf("%s (OCC of port %0d) returned %0d, above the queue depth", what, e.ctr, rsp_data[5:0]));
        else if (!exact && longint'(rsp_data[5:0]) > longint'(e.data))
          mismatch($sformatf("%s (OCC of port %0d) returned %0d, more than the %0d copies of the jobs ahead of it less those pulled",
                             what, e.ctr, rsp_data[5:0], e.data));
      end
      R_CREDITS: begin
        if (rsp_data[63:16] !== 48'd0)
          mismatch($sformatf("%s (CREDITS) has bits 63:16 set: %h", what, rsp_data));
        else if (e.settled && rsp_data[15:0] !== FULL_CREDITS)
          mismatch($sformatf("%s (CREDITS) returned %h at idle, expected %h", what, rsp_data[15:0], FULL_CREDITS));
        else
          for (int s = 0; s < 4; s++)
            if (rsp_data[4*s +: 4] > JOB_CREDITS)
              mismatch($sformatf("%s (CREDITS) shows %0d credits for slice %0d", what, rsp_data[4*s +: 4], s));
            else if (int'(rsp_data[4*s +: 4]) < JOB_CREDITS - e.unsettled)
              mismatch($sformatf("%s (CREDITS) shows %0d credits for slice %0d, fewer than the %0d left by the jobs ahead of it",
                                 what, rsp_data[4*s +: 4], s, JOB_CREDITS - e.unsettled));
      end
    endcase
  endfunction

  // EGRESS REQUEST CHOICE
  function automatic void choose_request(int s, int b, output bit valid, output bit [2:0] port);
    int safe = -1;
    int maybe = -1;
    valid = 1'b0;
    port = 3'(rand32());
    if (script_valid[s][b]) begin
      script_valid[s][b] = 1'b0;
      valid = 1'b1;
      port = script_port[s][b];
      return;
    end
    if (egr_mode == E_OFF || !chance(egr_pct))
      return;
    for (int i = 0; i < 8; i++) begin
      int k = (rr_ptr[s][b] + i) % 8;
      int p = 64 * s + 8 * k + b;
      if (hold_port[p] || !flags_now[p])
        continue;
      if (!req_prev[p] && safe < 0)
        safe = k;
      if (req_prev[p] && maybe < 0)
        maybe = k;
    end
    if (egr_mode == E_RANDOM && chance(50)) begin
      int k = chance(25) ? int'(last_port[s][b]) : below(8);
      if (!hold_port[64 * s + 8 * k + b]) begin
        valid = 1'b1;
        port = 3'(k);
      end
      return;
    end
    if (safe >= 0) begin
      valid = 1'b1;
      port = 3'(safe);
      rr_ptr[s][b] = (safe + 1) % 8;
    end else if (maybe >= 0) begin
      // A second request to the same port may find it empty, which costs nothing.
      valid = 1'b1;
      port = 3'(maybe);
    end else if (egr_mode == E_ALL) begin
      for (int i = 0; i < 8 && !valid; i++) begin
        int k = (rr_ptr[s][b] + i) % 8;
        if (!hold_port[64 * s + 8 * k + b]) begin
          valid = 1'b1;
          port = 3'(k);
          rr_ptr[s][b] = (k + 1) % 8;
        end
      end
    end
  endfunction

  // ONE CYCLE
  task automatic cycle_step();
    bit rst_now;
    bit [7:0] lane_valid [4];
    bit [23:0] lane_port [4];
    bit accepted;

    cycle++;
    shown_before = shown;
    if (cycle > max_cycles) begin
      mismatch($sformatf("watchdog: the run passed %0d cycles", max_cycles));
      finish_run();
    end

    // reset of this cycle
    rst_now = reset_left == 0;
    if (reset_left > 0)
      reset_left--;
    if (!rst_now && rst_prev) begin
      reset_a = cycle;
      if (first_reset_a < 0)
        first_reset_a = cycle;
      ready_pending = 1'b1;
      job_since_reset = 1'b0;
      if (log_on)
        $display("LOG RESET %0d", cycle);
      model_reset_start();
    end
    if (!rst_now)
      reset_b = cycle;
    if (first_reset_a >= 0 && cycle == reset_a + 2) begin
      count_q.delete();
      rsp_q.delete();
      tw_active = 1'b0;
    end
    if (first_reset_a >= 0 && cycle == reset_a + 4)
      model_reset_egress();

    // rise of job_ready
    if (ready_pending && rst_now && job_ready === 1'b1 && cycle > reset_a) begin
      ready_pending = 1'b0;
      ready_cycle = cycle;
      last_job_cycle = cycle;
      if (cycle - reset_b < INIT_CYCLES)
        mismatch($sformatf("job_ready rose %0d cycles after reset, before the table can be initialised",
                           cycle - reset_b));
    end

    settled = !ready_pending && count_q.size() == 0 &&
              ((cycle - last_job_cycle >= SETTLE_CYCLES && cycle - last_overfull_cycle >= SETTLE_CYCLES) ||
               (backlog_total == 0 && cycle - last_job_cycle >= DRAINED_CYCLES &&
                cycle - last_delivery_cycle >= DRAINED_CYCLES));
    if (settled)
      jobs_unsettled = 0;

    // outputs of this cycle
    if (armed)
      check_unknown();
    check_reset_ports(cycle, rst_now);
    check_reset_egress(cycle);
    if (cycle >= first_reset_a + 2)
      check_count(cycle);
    if (cycle >= first_reset_a + 4)
      check_egress(cycle);
    check_flags_settled(cycle);
    if (!in_reset_window(cycle) && rsp_valid_prev && !rsp_ready_prev) begin
      if (rsp_valid !== 1'b1 || rsp_data !== rsp_data_prev)
        mismatch($sformatf("response beat %h not held while rsp_ready was low (now valid %b data %h)",
                           rsp_data_prev, rsp_valid, rsp_data));
    end
    flags_now = {nonempty[3], nonempty[2], nonempty[1], nonempty[0]};

    // inputs of this cycle
    rst_n = rst_now;
    rsp_ready = !rsp_hold_low && chance(rsp_pct);
    if (!offering && beat_q.size() != 0 && !chance(gap_pct)) begin
      offering = 1'b1;
      offer = beat_q.pop_front();
    end
    job_valid = offering;
    job_sop = offering ? offer.sop : 1'(rand32());
    job_data = offering ? offer.data : rand64();
    req_now = '0;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 8; b++) begin
        bit valid;
        bit [2:0] k;
        req_pipe[cycle % 4][s][b] = '0;
        choose_request(s, b, valid, k);
        lane_valid[s][b] = valid;
        lane_port[s][3*b +: 3] = k;
        if (valid) begin
          int p = 64 * s + 8 * k + b;
          req_t r;
          r.valid = 1'b1;
          r.port = 8'(p);
          r.ignored = first_reset_a < 0 || (cycle > reset_a && ready_pending);
          r.must_hit = 1'b0;
          if (!r.ignored) begin
            if (flags_now[p] && !req_prev[p])
              r.must_hit = 1'b1;
            if (settled && port_q[p].size() > outstanding[p])
              r.must_hit = 1'b1;
            outstanding[p]++;
          end
          req_pipe[cycle % 4][s][b] = r;
          if (cycle == ready_cycle)
            request_at_ready = 1'b1;
          req_now[p] = 1'b1;
          last_port[s][b] = k;
          last_req_cycle = cycle;
        end
      end
      req_valid[s] = lane_valid[s];
      req_port[s] = lane_port[s];
    end

    // transfers of this cycle
    accepted = offering && job_ready === 1'b1;
    if (accepted) begin
      offering = 1'b0;
      if (log_on)
        $display("LOG BEAT %0d %0d %016h", cycle, offer.sop, offer.data);
      if (rst_now)
        decode(offer.sop, offer.data);
      if (cycle == ready_cycle)
        beat_at_ready = 1'b1;
    end
    if (rsp_valid === 1'b1 && rsp_ready && cycle >= first_reset_a + 2 &&
        (!in_reset_window(cycle) || cycle < reset_a + 2)) begin
      check_response(cycle);
      if (log_on)
        $display("LOG RSP %0d %016h", cycle, rsp_data);
    end

    // state for the next cycle
    if (!armed && job_ready === 1'b1)
      armed = 1'b1;
    ready_low_run = job_ready === 1'b1 ? 0 : ready_low_run + 1;
    if (overfull_ports > 0)
      last_overfull_cycle = cycle;
    rst_prev = rst_now;
    rsp_valid_prev = rsp_valid === 1'b1;
    rsp_ready_prev = rsp_ready;
    rsp_data_prev = rsp_data;
    flags_prev = flags_now;
    req_prev = req_now;
    settled_prev = settled && last_job_cycle != cycle;
  endtask

  // STIMULUS HELPERS
  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
  endtask

  function automatic void send(bit sop, bit [63:0] data);
    beat_q.push_back({sop, data});
  endfunction

  function automatic void send_job(int group, bit [31:0] d);
    send(1'b1, {OP_JOB, 16'(rand32()), 12'(group), d});
  endfunction

  function automatic void send_table_write(int group, bit [255:0] row);
    send(1'b1, {OP_TABLE_WRITE, 48'(rand64()), 12'(group)});
    /*verilator unroll_disable*/ for (int k = 0; k < 4; k++)
      send(1'b0, row[64*k +: 64]);
  endfunction

  function automatic void send_table_read(int group);
    send(1'b1, {OP_TABLE_READ, 48'(rand64()), 12'(group)});
  endfunction

  function automatic void send_reg_write(int target, int addr, bit [31:0] data);
    send(1'b1, {OP_REG_WRITE, 1'(rand32()), 3'(target), 8'(addr), 16'(rand32()), data});
  endfunction

  function automatic void send_reg_read(int target, int addr);
    send(1'b1, {OP_REG_READ, 1'(rand32()), 3'(target), 8'(addr), rand32(), 16'(rand32())});
  endfunction

  task automatic wait_sent(int limit = 20000);
    int start = cycle;
    while (beat_q.size() != 0 || offering) begin
      if (cycle - start > limit) begin
        mismatch($sformatf("job stream stopped: %0d beats still to send after %0d cycles", beat_q.size(), limit));
        finish_run();
      end
      tick();
    end
  endtask

  function automatic bit quiet_now();
    return beat_q.size() == 0 && !offering && count_q.size() == 0 && rsp_q.size() == 0 &&
           settled && cycle - last_req_cycle >= QUIET_CYCLES && !ready_pending && reset_left == 0;
  endfunction

  function automatic string idle_state();
    return $sformatf("beats %0d, counts %0d, responses %0d, copies %0d, settled %b, last request %0d",
                     beat_q.size() + offering, count_q.size(), rsp_q.size(), backlog_total, settled, last_req_cycle);
  endfunction

  // Drain every queue with the full pull and a ready response stream, then wait for quiet.
  task automatic wait_idle(int limit = 40000);
    int start = cycle;
    egr_mode = E_SMART;
    egr_pct = 100;
    rsp_pct = 100;
    rsp_hold_low = 1'b0;
    for (int p = 0; p < PORTS; p++)
      hold_port[p] = 1'b0;
    while (!quiet_now()) begin
      if (cycle - start > limit) begin
        mismatch($sformatf("not idle after %0d cycles: %s", limit, idle_state()));
        finish_run();
      end
      tick();
    end
    if (log_on)
      $display("LOG IDLE %0d", cycle);
  endtask

  // Every copy pulled, without the wait for quiet.
  task automatic wait_drained(int limit = 20000);
    int start = cycle;
    egr_mode = E_SMART;
    egr_pct = 100;
    while (beat_q.size() != 0 || offering || count_q.size() != 0 || backlog_total != 0) begin
      if (cycle - start > limit) begin
        mismatch($sformatf("not drained after %0d cycles: %s", limit, idle_state()));
        finish_run();
      end
      tick();
    end
  endtask

  // Quiet without pulling: every copy has landed and the queues hold what the model holds.
  task automatic wait_settled(int limit = 20000);
    int start = cycle;
    egr_mode = E_OFF;
    rsp_pct = 100;
    rsp_hold_low = 1'b0;
    while (!quiet_now()) begin
      if (cycle - start > limit) begin
        mismatch($sformatf("not settled after %0d cycles: %s", limit, idle_state()));
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_responses(int limit = 20000);
    int start = cycle;
    wait_sent(limit);
    while (rsp_q.size() != 0) begin
      if (cycle - start > limit) begin
        mismatch($sformatf("%0d response beats missing after %0d cycles", rsp_q.size(), limit));
        finish_run();
      end
      tick();
    end
  endtask

  task automatic start_reset(int length);
    reset_left = length;
    tick(length + 1);
  endtask

  task automatic wait_ready();
    int start = cycle;
    while (ready_pending || reset_left != 0) begin
      if (cycle - start > READY_LIMIT + RESET_CYCLES + 40) begin
        mismatch("job_ready did not rise after reset");
        finish_run();
      end
      tick();
    end
  endtask

  // Every mapped register of every target, low words before high words.
  function automatic void read_mapped();
    /*verilator unroll_disable*/ for (int a = 0; a < 10; a++)
      send_reg_read(0, a);
    /*verilator unroll_disable*/ for (int t = 1; t <= 4; t++) begin
      /*verilator unroll_disable*/ for (int a = 0; a < 6; a++)
        send_reg_read(t, a);
      send_reg_read(t, 8);
      /*verilator unroll_disable*/ for (int a = 8'h40; a < 8'h80; a++)
        send_reg_read(t, a);
    end
  endfunction

  function automatic int ctr_target(int ctr);
    return ctr < 4 ? 0 : 1 + (ctr - 4) / 3;
  endfunction

  function automatic int ctr_address(int ctr);
    return ctr < 4 ? 2 * ctr : 2 * ((ctr - 4) % 3);
  endfunction

  function automatic void read_counters();
    /*verilator unroll_disable*/ for (int ctr = 0; ctr < COUNTERS; ctr++)
      send_reg_read(ctr_target(ctr), ctr_address(ctr));
  endfunction

  // Jobs, drops, pulls and empty requests, so that every counter moves, then rest.
  task automatic make_events(ref bit [31:0] tag);
    egr_mode = E_RANDOM;
    egr_pct = 60;
    send_job(901, tag++);
    send_job(901, tag++);
    send(1'b0, rand64());
    send(1'b1, {4'hf, 60'(rand64())});
    wait_sent();
    tick(30);
    wait_idle();
  endtask

  function automatic void read_all_addresses();
    /*verilator unroll_disable*/ for (int t = 0; t < 8; t++)
      for (int a = 0; a < 256; a++)
        send_reg_read(t, a);
  endfunction

  // Keep the job stream offered every cycle for a number of cycles.
  task automatic feed_jobs(int cycles, int groups_from, int groups_count, ref bit [31:0] tag);
    repeat (cycles) begin
      while (beat_q.size() < 4) begin
        send_job(groups_from + below(groups_count), tag);
        tag++;
      end
      tick();
    end
  endtask

  function automatic bit [255:0] one_port_per_bank();
    bit [255:0] row = '0;
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 8; b++)
        row[64 * s + 8 * below(8) + b] = 1'b1;
    return row;
  endfunction

  function automatic bit [63:0] few_bits(int most, bit [63:0] avoid);
    bit [63:0] bits = '0;
    int wanted = 1 + below(most);
    while ($countones(bits) < wanted) begin
      int position = below(64);
      if (!avoid[position])
        bits[position] = 1'b1;
    end
    return bits;
  endfunction

  function automatic bit [255:0] few_bits_row(int most);
    bit [255:0] row;
    for (int s = 0; s < 4; s++)
      row[64*s +: 64] = few_bits(most, '0);
    return row;
  endfunction

  // Exactly three bits under one node of a lane's drain count, two in one half of the node and
  // one in the other. A node of level k spans 2**(k+1) bits. Bits in avoid are never drawn, and
  // zero comes back when the node cannot be drawn around them.
  function automatic bit [63:0] three_under_node(int level, int node, bit two_high, bit [63:0] avoid);
    int half = 1 << level;
    int two_base = 2 * half * node + (two_high ? half : 0);
    int one_base = 2 * half * node + (two_high ? 0 : half);
    int two_free [$];
    int one_free [$];
    int first;
    int second;
    bit [63:0] bits = '0;
    for (int i = 0; i < half; i++) begin
      if (!avoid[two_base + i])
        two_free.push_back(two_base + i);
      if (!avoid[one_base + i])
        one_free.push_back(one_base + i);
    end
    if (two_free.size() < 2 || one_free.size() < 1)
      return '0;
    first = below(two_free.size());
    second = (first + 1 + below(two_free.size() - 1)) % two_free.size();
    bits[two_free[first]] = 1'b1;
    bits[two_free[second]] = 1'b1;
    bits[one_free[below(one_free.size())]] = 1'b1;
    return bits;
  endfunction

  // Two more bits above the highest one, which the lane peels first.
  function automatic bit [63:0] two_above(bit [63:0] bits, bit [63:0] avoid);
    int top = 63;
    int above [$];
    int first;
    while (top > 0 && !bits[top])
      top--;
    for (int position = top + 1; position < 64; position++)
      if (!avoid[position])
        above.push_back(position);
    if (above.size() < 2)
      return bits;
    first = below(above.size());
    bits[above[first]] = 1'b1;
    bits[above[(first + 1 + below(above.size() - 1)) % above.size()]] = 1'b1;
    return bits;
  endfunction

  function automatic void print_rate(string name, longint total, int window);
    real rate = real'(total) / real'(4 * window);
    $display("FIGURE %s %0.3f", name, rate);
  endfunction

  // TESTS
  task automatic test_basic();
    bit [255:0] rows [8];
    bit [31:0] tag = 32'hb000_0000;
    wait_idle();
    read_mapped();
    wait_responses();
    rows[0] = '0;
    rows[1] = '1;
    rows[2] = rand_row(50);
    rows[3] = 256'd1 << 77;
    rows[4] = (256'd1 << 3) | (256'd1 << 70) | (256'd1 << 141) | (256'd1 << 250);
    rows[5] = rand_row(10);
    rows[6] = {4{64'h8000_0000_0000_0001}};
    rows[7] = rand_row(90);
    /*verilator unroll_disable*/ for (int g = 1; g < 8; g++)
      send_table_write(g * 511, rows[g]);
    /*verilator unroll_disable*/ for (int g = 0; g < 8; g++)
      send_table_read(g * 511);
    send_table_read(4095);
    /*verilator unroll_disable*/ for (int i = 0; i < 48; i++)
      send_job((i % 8) * 511, tag++);
    send_reg_read(0, 8);
    send_table_read(2 * 511);
    send_reg_read(1, 8);
    send_job(4 * 511, tag++);
    send_reg_read(4, 8);
    send_table_read(1 * 511);
    send_reg_read(0, 8'h0a);

    // CONFIG of every target, with jobs in flight
    /*verilator unroll_disable*/ for (int t = 0; t < 8; t++)
      send_reg_read(t, 8);

    // table write between jobs of the same group
    send_job(2 * 511, tag++);
    send_table_read(2 * 511);
    rows[2] = rand_row(30);
    send_table_write(2 * 511, rows[2]);
    send_job(2 * 511, tag++);
    send_table_read(2 * 511);
    wait_idle();
    read_mapped();
    wait_responses();
    wait_idle();

    // queues left standing, then read at rest
    egr_mode = E_OFF;
    /*verilator unroll_disable*/ for (int i = 0; i < 20; i++)
      send_job(4 * 511, tag++);
    /*verilator unroll_disable*/ for (int i = 0; i < 9; i++)
      send_job(3 * 511, tag++);
    /*verilator unroll_disable*/ for (int i = 0; i < 3; i++)
      send_job(6 * 511, tag++);
    wait_settled();
    tick(40);
    read_mapped();
    wait_responses();
    wait_idle();
    read_mapped();
    wait_responses();

    // every port at 31 and then at 32 copies, so that each OCC bit reads as one and as zero
    egr_mode = E_OFF;
    /*verilator unroll_disable*/ for (int i = 0; i < QUEUE_DEPTH - 1; i++)
      send_job(511, tag++);
    wait_settled();
    read_mapped();
    wait_responses();
    send_job(511, tag++);
    wait_settled();
    read_mapped();
    wait_responses();
    wait_idle();

    // every table bank with all ones, a pattern and its complement, read back and counted
    /*verilator unroll_disable*/ for (int bank = 0; bank < 16; bank++) begin
      int group = 256 * bank + below(256);
      bit [255:0] pattern = {rand64(), rand64(), rand64(), rand64()};
      send_table_write(group, '1);
      send_table_read(group);
      send_job(group, tag++);
      send_table_write(group, pattern);
      send_table_read(group);
      send_job(group, tag++);
      send_table_write(group, ~pattern);
      send_table_read(group);
      send_job(group, tag++);
      wait_sent();
    end
    wait_idle();
  endtask

  task automatic test_workload();
    bit [31:0] tag = 32'h1000_0000;
    longint base [4];
    longint total;
    send_table_write(1, '1);
    /*verilator unroll_disable*/ for (int g = 0; g < 64; g++)
      send_table_write(100 + g, rand_row(50));
    wait_sent();
    egr_mode = E_SMART;
    egr_pct = 100;
    gap_pct = 0;

    // saturated phase, all ports
    feed_jobs(400, 1, 1, tag);
    base = delivered;
    feed_jobs(2000, 1, 1, tag);
    total = 0;
    for (int s = 0; s < 4; s++)
      total += delivered[s] - base[s];
    print_rate("copy_rate", total, 2000);
    if (total < 8 * 4 * 2000)
      mismatch($sformatf("jobs to all ports delivered %0d copies in 2000 cycles, below eight per slice per cycle", total));

    // random bitmaps
    feed_jobs(200, 100, 64, tag);
    base = delivered;
    feed_jobs(1000, 100, 64, tag);
    total = 0;
    for (int s = 0; s < 4; s++)
      total += delivered[s] - base[s];
    print_rate("copy_rate_random", total, 1000);
    wait_idle();
    read_mapped();
    wait_responses();
  endtask

  task automatic test_quarter();
    bit [31:0] tag = 32'h2000_0000;
    /*verilator unroll_disable*/ for (int q = 0; q < 4; q++) begin
      /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
        bit [255:0] row = '0;
        row[64*q +: 64] = {rand32(), rand32()};
        send_table_write(16 + 4 * q + k, row);
      end
      begin
        bit [255:0] row = '0;
        row[64*q +: 64] = '1;
        send_table_write(40 + q, row);
      end
    end
    egr_mode = E_SMART;
    egr_pct = 80;

    // long runs into one quarter
    /*verilator unroll_disable*/ for (int q = 0; q < 4; q++) begin
      /*verilator unroll_disable*/ for (int i = 0; i < 40; i++)
        send_job(16 + 4 * q + below(4), tag++);
      send_job(40 + q, tag++);
      send_reg_read(0, 9);
    end

    // mixed quarters, with the empty group
    for (int i = 0; i < 200; i++) begin
      int pick = below(20);
      send_job(pick < 16 ? 16 + pick : pick == 16 ? 0 : 40 + below(4), tag++);
      if (i % 50 == 0)
        send_reg_read(0, 9);
    end
    wait_idle();
    send_reg_read(0, 9);
    read_mapped();
    wait_responses();

    // zero jobs alone must give every credit back
    /*verilator unroll_disable*/ for (int i = 0; i < 60; i++)
      send_job(7, tag++);
    wait_idle();
    send_reg_read(0, 9);
    wait_responses();
  endtask

  // The lanes below the one under test hold jobs whose first copy waits for a full port, so the
  // lane under test is the lowest free one. Its jobs have three bits around each node of the drain
  // count in every quarter. A lane that reports itself empty a cycle early is loaded over its last
  // copy, which the scoreboard then misses.
  // Two-bit jobs follow the find's tree instead: the lower bit at every position of every level,
  // and the upper bit in the near or the far half of the window above it. A lane that misses its
  // second bit still reports itself empty and loses that copy in the same way.
  localparam int SWEEP_GROUP = 2048;

  function automatic bit [63:0] pair_under_window(int level, int low, bit far, bit [63:0] avoid);
    int width = 1 << level;
    int first = low + 1 + (far ? width : 0);
    int last = first + width - 1;
    int free [$];
    bit [63:0] bits = '0;
    if (last > 63)
      last = 63;
    if (avoid[low])
      return '0;
    for (int position = first; position <= last; position++)
      if (!avoid[position])
        free.push_back(position);
    if (free.size() == 0)
      return '0;
    bits[low] = 1'b1;
    bits[free[below(free.size())]] = 1'b1;
    return bits;
  endfunction

  task automatic lane_sweep(ref bit [31:0] tag);
    int level_of [$];
    int node_of [$];
    bit high_of [$];
    int pair_level [$];
    int pair_low [$];
    bit pair_far [$];
    int triples;
    int rows;
    for (int level = 1; level < 6; level++)
      for (int node = 0; node < 64 >> (level + 1); node++)
        for (int high = 0; high < 2; high++) begin
          level_of.push_back(level);
          node_of.push_back(node);
          high_of.push_back(1'(high));
        end
    for (int level = 0; level < 6; level++)
      for (int low = 0; low + (1 << level) < 64; low++)
        for (int far = 0; far < 2; far++)
          if (far == 0 || low + (1 << level) < 63) begin
            pair_level.push_back(level);
            pair_low.push_back(low);
            pair_far.push_back(1'(far));
          end
    triples = 3 * level_of.size();
    rows = triples + (pair_level.size() + 3) / 4;

    /*verilator unroll_disable*/ for (int variant = 0; variant < 2; variant++) begin
      int held = variant == 0 ? 2 : 63;   // holder bits held, held - 1 and held - 2
      bit [63:0] avoid = 64'd5 << (held - 2);
      bit [255:0] fill_row = '0;
      bit [255:0] holder_row = '0;
      int order [$];

      // rows, with two more bits above the three in the third pass
      for (int s = 0; s < 4; s++) begin
        fill_row[64 * s + held] = 1'b1;
        holder_row[64 * s + held -: 3] = 3'b111;
      end
      send_table_write(SWEEP_GROUP - 2, fill_row);
      send_table_write(SWEEP_GROUP - 1, holder_row);
      /*verilator unroll_disable*/ for (int i = 0; i < rows; i++) begin
        bit [255:0] row;
        for (int s = 0; s < 4; s++) begin
          bit [63:0] bits;
          if (i < triples) begin
            int pick = (i + 13 * s) % level_of.size();
            bits = three_under_node(level_of[pick], node_of[pick], high_of[pick], avoid);
            if (bits == '0)
              bits = few_bits(5, avoid);
            else if (i >= 2 * level_of.size())
              bits = two_above(bits, avoid);
          end else begin
            int pick = (4 * (i - triples) + s) % pair_level.size();
            bits = pair_under_window(pair_level[pick], pair_low[pick], pair_far[pick], avoid);
            if (bits == '0)
              bits = few_bits(2, avoid);
          end
          row[64*s +: 64] = bits;
        end
        send_table_write(SWEEP_GROUP + i, row);
        order.push_back(i);
      end
      wait_sent();

      /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) begin
        egr_mode = E_SMART;
        egr_pct = 100;
        gap_pct = 0;
        for (int s = 0; s < 4; s++)
          hold_port[64 * s + held] = 1'b1;

        // held port full, then one holder per lane below
        if (lane > 0) begin
          /*verilator unroll_disable*/ for (int i = 0; i < QUEUE_DEPTH; i++)
            send_job(SWEEP_GROUP - 2, tag++);
          wait_sent();
          tick(40);
          /*verilator unroll_disable*/ for (int i = 0; i < lane; i++)
            send_job(SWEEP_GROUP - 1, tag++);
          wait_sent();
          tick(20);
        end

        // three-bit jobs back to back, in a new order for every lane
        /*verilator unroll_disable*/ for (int i = rows - 1; i > 0; i--) begin
          int j = below(i + 1);
          int swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        /*verilator unroll_disable*/ for (int i = 0; i < rows; i++)
          send_job(SWEEP_GROUP + order[i], tag++);
        wait_sent();
        tick(20);
        wait_idle();
      end
    end
  endtask

  task automatic test_refill();
    bit [31:0] tag = 32'h3000_0000;
    /*verilator unroll_disable*/ for (int round = 0; round < 4; round++) begin
      int s = below(4);
      int b = below(8);
      int k0 = below(8);
      int held = 64 * s + 8 * k0 + b;
      bit [255:0] only_held = '0;
      bit [255:0] first = rand_row(20);
      bit [255:0] second = rand_row(20);
      only_held[held] = 1'b1;
      for (int k = 0; k < 8; k++) begin
        first[64 * s + 8 * k + b] = chance(60);
        second[64 * s + 8 * k + b] = chance(60);
      end
      first[held] = 1'b1;
      second[held] = 1'b1;
      send_table_write(200, only_held);
      send_table_write(201, first);
      send_table_write(202, second);
      wait_sent();
      egr_mode = E_SMART;
      egr_pct = 100;
      hold_port[held] = 1'b1;

      // fill the held port to one below full, then jobs that share its bank
      /*verilator unroll_disable*/ for (int i = 0; i < QUEUE_DEPTH - 1; i++)
        send_job(200, tag++);
      /*verilator unroll_disable*/ for (int i = 0; i < 10; i++) begin
        send_job(201, tag++);
        send_job(202, tag++);
      end
      wait_sent();
      tick(150 + below(100));
      hold_port[held] = 1'b0;
      tick(50);

      // a busy bank: every job writes all eight ports of one bank
      begin
        bit [255:0] bank_row = '0;
        for (int k = 0; k < 8; k++)
          for (int t = 0; t < 4; t++)
            bank_row[64 * t + 8 * k + b] = t == s || chance(30);
        send_table_write(203, bank_row);
      end
      egr_mode = E_RANDOM;
      egr_pct = 40;
      /*verilator unroll_disable*/ for (int i = 0; i < 40; i++)
        send_job(chance(75) ? 203 : 201 + below(2), tag++);
      wait_sent();
      tick(100);
      wait_idle();
    end
    read_mapped();
    wait_responses();
    lane_sweep(tag);
  endtask

  task automatic test_rsp_stall();
    bit [31:0] tag = 32'h4000_0000;
    send_table_write(300, rand_row(40));
    send_table_write(301, '1);
    wait_idle();

    // a read that cannot issue holds back the jobs behind it
    rsp_hold_low = 1'b1;
    /*verilator unroll_disable*/ for (int i = 0; i < RSP_DEPTH + 2; i++)
      send_reg_read(0, 8);
    send_table_read(300);
    tick(60);
    forbid_counts = 1'b1;
    /*verilator unroll_disable*/ for (int i = 0; i < 3; i++)
      send_job(300, tag++);
    tick(300);
    forbid_counts = 1'b0;
    rsp_hold_low = 1'b0;
    wait_idle();

    // mixed traffic under long stalls of the response stream
    egr_mode = E_SMART;
    egr_pct = 90;
    /*verilator unroll_disable*/ for (int phase = 0; phase < 8; phase++) begin
      rsp_hold_low = phase % 2 == 0;
      rsp_pct = 30 + below(70);
      /*verilator unroll_disable*/ for (int i = 0; i < 40; i++) begin
        case (below(8))
          0: send_table_read(300 + below(3));
          1: send_reg_read(below(5), chance(50) ? 8 : below(8));
          2: send_table_write(302, rand_row(30));
          default: send_job(300 + below(3), tag++);
        endcase
      end
      tick(phase % 2 == 0 ? 150 + below(150) : 200);
    end
    rsp_hold_low = 1'b0;
    wait_idle();
    read_mapped();
    wait_responses();
  endtask

  task automatic script(int port);
    script_valid[port / 64][port % 8] = 1'b1;
    script_port[port / 64][port % 8] = 3'((port % 64) / 8);
  endtask

  task automatic test_flags();
    bit [31:0] tag = 32'h5000_0000;
    bit [255:0] row_a = '0;
    bit [255:0] row_b = '0;
    row_a[5] = 1'b1;
    row_a[9] = 1'b1;
    row_a[130] = 1'b1;
    row_b[9] = 1'b1;
    row_b[200] = 1'b1;
    row_b[255] = 1'b1;
    send_table_write(400, row_a);
    send_table_write(401, row_b);
    send_table_write(402, rand_row(25));
    wait_idle();

    // requests that meet, at rest
    egr_mode = E_OFF;
    send_job(400, tag++);
    send_job(401, tag++);
    send_job(401, tag++);
    wait_settled();
    script(5);
    tick();
    script(5);
    tick();
    script(9);
    tick();
    script(9);
    tick();
    script(9);
    script(130);
    tick(2);
    script(130);
    script(7);
    tick();
    script(200);
    tick(2);
    script(200);
    tick();
    script(255);
    tick(3);
    script(255);
    tick(10);

    // requests close behind the flags while copies land
    egr_mode = E_RANDOM;
    egr_pct = 30;
    gap_pct = 60;
    for (int i = 0; i < 300; i++)
      send_job(400 + below(3), tag++);
    wait_sent();
    egr_mode = E_SMART;
    egr_pct = 50;
    for (int i = 0; i < 200; i++)
      send_job(402, tag++);
    wait_sent();
    gap_pct = 0;
    wait_idle();

    // settled queues with flags checked every cycle, then single pulls
    egr_mode = E_OFF;
    /*verilator unroll_disable*/ for (int i = 0; i < 20; i++)
      send_job(402, tag++);
    wait_settled();
    for (int i = 0; i < 300; i++) begin
      int p = below(PORTS);
      script(p);
      tick(1 + below(3));
    end
    wait_idle();
    read_mapped();
    wait_responses();
  endtask

  task automatic test_framing();
    bit [31:0] tag = 32'h6000_0000;
    bit [255:0] row;
    bit [255:0] row_new;

    // table write cut by reset: its last beats arrive after initialisation
    row = rand_row(50);
    send_table_write(500, row);
    wait_sent();
    send_table_write(501, rand_row(50));
    while (beat_q.size() > 2 || offering)
      tick();
    gap_pct = 0;
    start_reset(RESET_CYCLES + 2);
    wait_ready();
    wait_sent();
    send_table_read(500);
    send_table_read(501);
    send_job(501, tag++);
    send_reg_read(0, 4);
    send_reg_read(0, 6);
    wait_idle();

    // missing first beat, with data that looks like commands
    send(1'b0, {OP_JOB, 16'd0, 12'd1, 32'hdead_0001});
    send(1'b0, {OP_TABLE_READ, 48'd0, 12'd1});
    send(1'b0, {OP_REG_READ, 60'd0});
    send(1'b0, {OP_TABLE_WRITE, 48'd0, 12'd1});
    send_reg_read(0, 4);
    send_reg_read(0, 6);
    send_table_read(1);

    // short table writes, then a job, a read and a table write as the cutting packet
    row = rand_row(50);
    send_table_write(502, row);
    /*verilator unroll_disable*/ for (int cut = 0; cut < 4; cut++) begin
      row_new = rand_row(50);
      send(1'b1, {OP_TABLE_WRITE, 48'd0, 12'd502});
      /*verilator unroll_disable*/ for (int k = 0; k < cut; k++)
        send(1'b0, row_new[64*k +: 64]);
      case (cut % 4)
        0: send_job(502, tag++);
        1: send_table_read(502);
        2: send_reg_read(0, 4);
        3: send(1'b1, {4'hf, 60'd0});
      endcase
      send_table_read(502);
    end
    send_reg_read(0, 4);
    send_reg_read(0, 6);

    // a first beat at every position of a table write
    /*verilator unroll_disable*/ for (int position = 1; position <= 5; position++) begin
      row_new = rand_row(50);
      send(1'b1, {OP_TABLE_WRITE, 48'd0, 12'd503});
      /*verilator unroll_disable*/ for (int k = 0; k < position - 1; k++)
        send(1'b0, row_new[64*k +: 64]);
      send_job(503, tag++);
      send_reg_read(0, 4);
      send_reg_read(0, 6);
    end

    // long table write: its extra beats are dropped and never decoded
    row_new = rand_row(50);
    send_table_write(504, row_new);
    send(1'b0, {OP_JOB, 16'd0, 12'd504, 32'hdead_0002});
    send(1'b0, {OP_TABLE_WRITE, 48'd0, 12'd504});
    send(1'b0, 64'd0);
    send_table_read(504);
    send_job(504, tag++);

    // unknown opcodes with trailing beats
    /*verilator unroll_disable*/ for (int op = 0; op < 16; op++) begin
      if (op >= 1 && op <= 5)
        continue;
      send(1'b1, {4'(op), 60'(rand64())});
      if (op % 3 == 0)
        send(1'b0, {OP_JOB, 16'd0, 12'd504, 32'hdead_0003});
    end
    send_reg_read(0, 4);
    send_reg_read(0, 6);
    wait_idle();
    read_mapped();

    // a register write of every target cutting a table write at each point
    send_table_write(506, rand_row(50));
    /*verilator unroll_disable*/ for (int t = 0; t < 8; t++) begin
      /*verilator unroll_disable*/ for (int cut = 0; cut < 4; cut++) begin
        row_new = rand_row(50);
        send(1'b1, {OP_TABLE_WRITE, 48'd0, 12'd506});
        /*verilator unroll_disable*/ for (int k = 0; k < cut; k++)
          send(1'b0, row_new[64*k +: 64]);
        send_reg_write(t, t > 4 ? below(256) : 8, rand32());
        send_table_read(506);
        send_reg_read(0, 4);
        send_reg_read(0, 6);
      end
    end
    wait_idle();
    read_mapped();

    // gaps inside a table write change nothing
    gap_pct = 70;
    send_table_write(505, rand_row(50));
    send_table_read(505);
    send_job(505, tag++);
    wait_idle();
    gap_pct = 0;

    // a clear of the drop counters, then more drops
    send_reg_write(0, 4, rand32());
    send_reg_write(0, 6, rand32());
    send_reg_read(0, 4);
    send_reg_read(0, 6);
    send(1'b0, 64'd0);
    send(1'b1, {4'h9, 60'd0});
    send_reg_read(0, 4);
    send_reg_read(0, 5);
    send_reg_read(0, 6);
    send_reg_read(0, 7);
    wait_idle();
  endtask

  task automatic test_port_hold();
    bit [31:0] tag = 32'h7000_0000;
    int held = 64 * 2 + 13;
    int start;
    bit [255:0] row = rand_row(50);
    row[held] = 1'b1;
    send_table_write(600, row);
    send_table_write(601, '1);
    wait_idle();
    egr_mode = E_SMART;
    egr_pct = 100;
    hold_port[held] = 1'b1;
    start = cycle;
    while (ready_low_run < 300) begin
      if (cycle - start > 6000) begin
        mismatch($sformatf("job stream never stalled with port %0d unpulled", held));
        finish_run();
      end
      while (beat_q.size() < 4)
        send_job(600 + below(2), tag++);
      tick();
    end
    $display("NOTE job stream stalled after %0d cycles with %0d copies for port %0d",
             cycle - start, port_q[held].size(), held);
    if (port_q[held].size() <= QUEUE_DEPTH)
      mismatch($sformatf("the stream stalled with only %0d copies for the held port", port_q[held].size()));
    hold_port[held] = 1'b0;
    feed_jobs(300, 600, 2, tag);
    wait_idle();
    send_reg_read(0, 9);
    read_mapped();
    wait_responses();

    // every port driven exactly full by back-to-back copies, with more waiting, then pulled
    // slowly while copies keep coming, so that pulls and pushes meet at the limit. A lane stops at
    // the first copy for a full port, so each job holds only the two ports that it peels together.
    /*verilator unroll_disable*/ for (int pair = 0; pair < 32; pair++) begin
      bit [255:0] ports = '0;
      for (int s = 0; s < 4; s++)
        ports[64 * s + 2 * pair +: 2] = 2'b11;
      send_table_write(602, ports);
      wait_sent();
      egr_mode = E_SMART;
      egr_pct = 100;
      for (int p = 0; p < PORTS; p++)
        hold_port[p] = ports[p];
      /*verilator unroll_disable*/ for (int i = 0; i < QUEUE_DEPTH + 8; i++)
        send_job(602, tag++);
      wait_sent();
      tick(30);
      for (int p = 0; p < PORTS; p++)
        hold_port[p] = 1'b0;
      egr_pct = 20 + 10 * (pair % 8);
      feed_jobs(60, 602, 1, tag);
      wait_drained();
    end
    wait_idle();
    lanes_share_port(tag);
    zero_quarter_past_stopped_lanes(tag);
  endtask

  // An older job's copy waits in its slot for a full port while younger jobs of the same port load
  // the next lanes. The older job keeps a third port in its bitmap, so its lane stays busy and the
  // younger jobs go to other lanes. Each round holds a different port in every slice.
  task automatic lanes_share_port(ref bit [31:0] tag);
    /*verilator unroll_disable*/ for (int round = 0; round < 4; round++) begin
      bit [255:0] full_row = '0;
      bit [255:0] older_row = '0;
      bit [255:0] younger_row = '0;
      for (int s = 0; s < 4; s++) begin
        int port = 2 + (4 + 17 * (4 * round + s)) % 62;
        int below_first = below(port);
        int below_second = (below_first + 1 + below(port - 1)) % port;
        full_row[64 * s + port] = 1'b1;
        older_row[64 * s + port] = 1'b1;
        older_row[64 * s + below_first] = 1'b1;
        older_row[64 * s + below_second] = 1'b1;
        younger_row[64 * s + port] = 1'b1;
        if (chance(50))
          younger_row[64 * s + below(64)] = 1'b1;
      end
      send_table_write(605, full_row);
      send_table_write(606, older_row);
      send_table_write(607, younger_row);
      wait_idle();
      egr_mode = E_SMART;
      egr_pct = 100;
      for (int p = 0; p < PORTS; p++)
        hold_port[p] = full_row[p];

      // held ports full, then the older job alone, then the younger ones
      /*verilator unroll_disable*/ for (int i = 0; i < QUEUE_DEPTH; i++)
        send_job(605, tag++);
      wait_sent();
      tick(40);
      send_job(606, tag++);
      wait_sent();
      tick(10);
      /*verilator unroll_disable*/ for (int i = 0; i < 2 + round; i++)
        send_job(607, tag++);
      wait_sent();
      tick(20 + 10 * round);
      for (int p = 0; p < PORTS; p++)
        hold_port[p] = 1'b0;
      wait_idle();
    end
  endtask

  // A job whose quarter is zero is dropped at the head of the slice's job FIFO, so it must pass a
  // slice whose lanes have all stopped. QUEUE_DEPTH jobs fill the held port and LANES more wait
  // one in each lane's slot, which leaves that slice's FIFO empty.
  task automatic zero_quarter_past_stopped_lanes(ref bit [31:0] tag);
    int stopped = below(4);
    int held = 64 * stopped + below(64);
    int start;
    bit [255:0] held_row = '0;
    bit [255:0] other_row = few_bits_row(3);
    held_row[held] = 1'b1;
    other_row[64 * stopped +: 64] = '0;
    send_table_write(608, held_row);
    send_table_write(609, other_row);
    wait_idle();
    egr_mode = E_SMART;
    egr_pct = 100;
    hold_port[held] = 1'b1;
    /*verilator unroll_disable*/ for (int i = 0; i < QUEUE_DEPTH + LANES; i++)
      send_job(608, tag++);
    wait_sent();
    tick(40);

    // two rounds of the FIFO's entries, each job without a copy for the stopped slice
    /*verilator unroll_disable*/ for (int i = 0; i < 2 * JOB_CREDITS; i++)
      send_job(chance(50) ? 609 : 7, tag++);
    start = cycle;
    while (beat_q.size() != 0 || offering || count_q.size() != 0) begin
      if (cycle - start > 300) begin
        mismatch($sformatf("jobs with no copy for slice %0d waited behind its stopped lanes (%0d beats, %0d counts left)",
                           stopped, beat_q.size() + offering, count_q.size()));
        break;
      end
      tick();
    end
    hold_port[held] = 1'b0;
    wait_idle();
  endtask

  task automatic test_reset();
    bit [31:0] tag = 32'h8000_0000;

    // state right after the first reset
    egr_mode = E_SMART;
    read_mapped();
    send_table_read(0);
    send_table_read(4095);
    send_job(77, tag++);
    wait_idle();
    send_table_write(700, rand_row(60));
    send_table_write(701, '1);
    send_table_write(702, rand_row(20));

    // rows at both ends of every table bank, which initialisation must clear again
    /*verilator unroll_disable*/ for (int k = 0; k < 16; k++) begin
      send_table_write(256 * k + 255, rand_row(50));
      send_table_write(4080 + k, rand_row(50));
      send_table_write(256 * k, rand_row(50));
      send_table_write(k, rand_row(50));
    end
    wait_sent();

    // reset of minimum length in mid-traffic, egress requests on every lane throughout
    egr_mode = E_RANDOM;
    egr_pct = 70;
    gap_pct = 0;
    for (int i = 0; i < 200; i++) begin
      case (below(6))
        0: send_table_read(700 + below(3));
        1: send_reg_read(0, below(10));
        default: send_job(700 + below(3), tag++);
      endcase
    end
    tick(300);
    while (beat_q.size() < 20)
      send_job(700 + below(3), tag++);
    egr_pct = 100;
    beat_at_ready = 1'b0;
    request_at_ready = 1'b0;
    start_reset(RESET_CYCLES);
    wait_ready();
    tick(20);
    if (!beat_at_ready || !request_at_ready)
      mismatch($sformatf("the bench did not offer a beat (%b) and a request (%b) in the first ready cycle",
                         beat_at_ready, request_at_ready));

    // after initialisation
    egr_mode = E_SMART;
    /*verilator unroll_disable*/ for (int k = 0; k < 16; k++) begin
      send_table_read(256 * k + 255);
      send_table_read(4080 + k);
      send_table_read(256 * k);
      send_table_read(k);
    end
    send_table_read(700);
    send_job(701, tag++);
    send_table_write(703, rand_row(50));
    send_job(703, tag++);
    wait_idle();
    read_mapped();
    wait_responses();

    // a second reset while the table is still being initialised
    egr_mode = E_RANDOM;
    egr_pct = 50;
    send_table_write(704, '1);
    /*verilator unroll_disable*/ for (int i = 0; i < 60; i++)
      send_job(704, tag++);
    tick(40);
    start_reset(RESET_CYCLES + 3);
    tick(100);
    start_reset(RESET_CYCLES);
    wait_ready();
    send_job(704, tag++);
    tick(30);
    wait_idle();
    read_mapped();
    wait_responses();
  endtask

  task automatic test_repeat_group();
    bit [31:0] tag = 32'h9000_0000;
    longint base [4];
    longint total;
    send_table_write(800, one_port_per_bank());
    wait_idle();
    egr_mode = E_SMART;
    egr_pct = 100;
    gap_pct = 0;
    feed_jobs(300, 800, 1, tag);
    base = delivered;
    feed_jobs(1000, 800, 1, tag);
    total = 0;
    for (int s = 0; s < 4; s++)
      total += delivered[s] - base[s];
    print_rate("repeat_rate", total, 1000);
    if (total < 8 * 4 * 1000)
      mismatch($sformatf("repeated group delivered %0d copies in 1000 cycles, below eight per slice per cycle", total));
    wait_idle();
  endtask

  task automatic test_counters();
    bit [31:0] tag = 32'ha000_0000;
    send_table_write(900, rand_row(50));
    send_table_write(901, '1);

    // high words before any low word read
    /*verilator unroll_disable*/ for (int t = 0; t <= 4; t++)
      for (int a = 1; a < 8; a += 2)
        send_reg_read(t, a);

    // some of every event
    egr_mode = E_RANDOM;
    egr_pct = 40;
    for (int i = 0; i < 100; i++)
      send_job(900 + below(2), tag++);
    send(1'b0, 64'd1);
    send(1'b1, {4'he, 60'd0});
    send(1'b1, {OP_TABLE_WRITE, 60'd0});
    send(1'b0, 64'd1);
    send_job(900, tag++);
    wait_idle();
    read_mapped();
    wait_responses();

    // top COPIES past bit 16, so that a high-word capture from the wrong bits shows
    egr_mode = E_SMART;
    for (int i = 0; i < 260; i++)
      send_job(901, tag++);
    wait_idle();
    read_mapped();
    wait_responses();

    // clears at rest
    /*verilator unroll_disable*/ for (int a = 0; a < 8; a += 2)
      send_reg_write(0, a, rand32());
    read_mapped();
    /*verilator unroll_disable*/ for (int t = 1; t <= 4; t++)
      for (int a = 0; a < 6; a += 2)
        send_reg_write(t, a, rand32());
    read_mapped();
    wait_idle();

    // writes that change no register, and drops from those to targets 5 to 7
    egr_mode = E_RANDOM;
    /*verilator unroll_disable*/ for (int i = 0; i < 40; i++)
      send_job(900 + below(2), tag++);
    send(1'b0, 64'd2);
    wait_idle();
    egr_mode = E_OFF;
    /*verilator unroll_disable*/ for (int i = 0; i < 6; i++)
      send_job(900, tag++);
    wait_settled();
    /*verilator unroll_disable*/ for (int a = 1; a < 8; a += 2)
      send_reg_write(0, a, rand32());
    send_reg_write(0, 8, rand32());
    send_reg_write(0, 9, rand32());
    /*verilator unroll_disable*/ for (int t = 1; t <= 4; t++) begin
      /*verilator unroll_disable*/ for (int a = 1; a < 6; a += 2)
        send_reg_write(t, a, rand32());
      send_reg_write(t, 8, rand32());
      send_reg_write(t, 8'h40 + below(64), rand32());
      send_reg_write(t, 8'h06, rand32());
      send_reg_write(t, 8'h80 + below(128), rand32());
    end
    /*verilator unroll_disable*/ for (int t = 5; t < 8; t++)
      for (int i = 0; i < 4; i++)
        send_reg_write(t, below(256), rand32());
    send_reg_write(0, 8'h0a + below(246), rand32());

    // unmapped addresses that share the low bits of a counter's low word
    /*verilator unroll_disable*/ for (int ctr = 0; ctr < COUNTERS; ctr++) begin
      send_reg_write(ctr_target(ctr), 8'h10 * (1 + below(15)) + ctr_address(ctr), rand32());
      send_reg_read(ctr_target(ctr), 8);
      send_reg_read(ctr_target(ctr), ctr_address(ctr) + 1);
    end
    read_all_addresses();
    wait_responses(40000);
    wait_settled();

    // every address of every target written after fresh events, then every register read back
    /*verilator unroll_disable*/ for (int t = 0; t < 8; t++) begin
      make_events(tag);
      /*verilator unroll_disable*/ for (int a = 0; a < 256; a++)
        send_reg_write(t, a, rand32());
      read_mapped();
      /*verilator unroll_disable*/ for (int a = 0; a < 256; a++)
        send_reg_read(t, a);
      wait_responses();
    end

    // a clear in traffic, then one at rest
    egr_mode = E_RANDOM;
    /*verilator unroll_disable*/ for (int i = 0; i < 60; i++)
      send_job(900 + below(2), tag++);
    send_reg_write(0, 0, 0);
    send_reg_write(1, 2, 0);
    send_reg_write(2, 0, 0);
    read_mapped();
    wait_idle();
    read_mapped();
    wait_responses();
    send_reg_write(0, 0, 0);
    send_reg_write(1, 2, 0);
    send_reg_write(2, 0, 0);
    read_mapped();
    wait_responses();

    // each counter cleared alone at rest, then every counter read. The two packets behind a clear
    // vary, since the top decodes a clear over several cycles. The second round goes backward, so
    // that every counter still holds a count when any other one is cleared.
    /*verilator unroll_disable*/ for (int round = 0; round < 2; round++) begin
      make_events(tag);
      /*verilator unroll_disable*/ for (int i = 0; i < COUNTERS; i++) begin
        int ctr = round == 0 ? i : COUNTERS - 1 - i;
        send_reg_write(ctr_target(ctr), ctr_address(ctr), rand32());
        /*verilator unroll_disable*/ for (int k = 0; k < 2; k++) begin
          case ((i + 2 * round) % 4)
            0: send_reg_read(0, 8'h0a + below(246));
            1: send_table_read(3000 + below(1000));
            2: send_reg_write(5 + below(3), below(256), rand32());
            default: ;
          endcase
        end
        read_counters();
      end
      wait_responses();
    end
  endtask

  task automatic test_random();
    bit [31:0] tag = 32'hc000_0000;
    /*verilator unroll_disable*/ for (int g = 0; g < 32; g++)
      send_table_write(1000 + g, chance(30) ? few_bits_row(5) : rand_row(below(100)));
    /*verilator unroll_disable*/ for (int round = 0; round < 6; round++) begin
      egr_mode = chance(50) ? E_SMART : E_RANDOM;
      egr_pct = 20 + below(81);
      gap_pct = below(60);
      rsp_pct = 20 + below(81);
      rsp_hold_low = 1'b0;
      for (int i = 0; i < 150; i++) begin
        int kind = below(100);
        if (kind < 60) begin
          send_job(1000 + below(34), tag++);
        end else if (kind < 68) begin
          send_table_write(1000 + below(32), chance(30) ? few_bits_row(5) : rand_row(below(100)));
        end else if (kind < 74) begin
          send_table_read(1000 + below(34));
        end else if (kind < 82) begin
          send_reg_read(below(8), chance(70) ? below(10) : 8'h40 + below(64));
        end else if (kind < 85) begin
          send_reg_write(below(8), below(10), rand32());
        end else if (kind < 90) begin
          send(1'b0, rand64());
        end else if (kind < 93) begin
          send(1'b1, {4'(6 + below(10)), 60'(rand64())});
        end else if (kind < 96) begin
          send(1'b1, {OP_TABLE_WRITE, 48'd0, 12'(1000 + below(32))});
          /*verilator unroll_disable*/ for (int k = below(4); k > 0; k--)
            send(1'b0, rand64());
        end else begin
          hold_port[below(PORTS)] = 1'b1;
        end
      end
      while (beat_q.size() != 0 || offering) begin
        if (chance(2))
          rsp_hold_low = !rsp_hold_low;
        if (ready_low_run > 200) begin
          for (int p = 0; p < PORTS; p++)
            hold_port[p] = 1'b0;
          rsp_hold_low = 1'b0;
        end
        tick();
      end
      for (int p = 0; p < PORTS; p++)
        hold_port[p] = 1'b0;
      rsp_hold_low = 1'b0;
      if (round % 2 == 1) begin
        wait_idle();
        read_mapped();
        wait_responses();
      end
    end
    wait_idle();
  endtask

  // A register read accepted in cycle t and one more packet accepted in cycle t + gap. The read
  // must not count the packet behind it, whether its response leaves at once or waits.
  localparam int BEHIND_JOB = 0;
  localparam int BEHIND_UNKNOWN = 1;
  localparam int BEHIND_LOOSE_BEAT = 2;

  task automatic read_then(int target, int addr, int gap, bit hold, int behind, int group, ref bit [31:0] tag);
    rsp_hold_low = hold;
    send_reg_read(target, addr);
    wait_sent();
    tick(gap - 1);
    case (behind)
      BEHIND_JOB: send_job(group, tag++);
      BEHIND_UNKNOWN: send(1'b1, {4'hf, 60'(rand64())});
      default: send(1'b0, rand64());
    endcase
    wait_sent();
    tick(12);
    rsp_hold_low = 1'b0;
  endtask

  localparam int SHOWN_COUNT = 0;
  localparam int SHOWN_PULL = 1;
  localparam int SHOWN_EMPTY = 2;

  function automatic int last_shown(int kind, int s);
    case (kind)
      SHOWN_COUNT: return last_count_cycle;
      SHOWN_PULL: return last_pull_cycle[s];
      default: return last_empty_cycle[s];
    endcase
  endfunction

  // Returns in the cycle right after the event, so that a beat sent now is accepted next.
  task automatic wait_shown(int kind, int s, int limit);
    int start = cycle;
    string names [3] = '{"count", "descriptor", "empty answer"};
    while (last_shown(kind, s) != cycle) begin
      if (cycle - start > limit) begin
        mismatch($sformatf("no %s%s within %0d cycles", names[kind],
                           kind == SHOWN_COUNT ? "" : $sformatf(" from slice %0d", s), limit));
        return;
      end
      tick();
    end
  endtask

  task automatic test_read_order();
    bit [31:0] tag = 32'hd000_0000;
    bit [255:0] single = '0;
    int port [4];
    for (int s = 0; s < 4; s++) begin
      port[s] = 64 * s + below(64);
      single[port[s]] = 1'b1;
    end
    send_table_write(1100, rand_row(40));
    send_table_write(1101, single);
    wait_idle();

    // at rest, with a job one to four cycles behind
    /*verilator unroll_disable*/ for (int hold = 0; hold < 2; hold++) begin
      /*verilator unroll_disable*/ for (int gap = 1; gap <= 4; gap++) begin
        wait_idle();
        read_then(0, 9, gap, 1'(hold), BEHIND_JOB, 1101, tag);
        wait_idle();
        read_then(0, 0, gap, 1'(hold), BEHIND_JOB, 1101, tag);
        wait_idle();
        read_then(0, 2, gap, 1'(hold), BEHIND_JOB, 1100, tag);
        /*verilator unroll_disable*/ for (int addr = 0; addr < 6; addr += 2) begin
          wait_idle();
          read_then(gap, addr, gap, 1'(hold), BEHIND_JOB, 1100, tag);
        end

        // drops, whose reads are exact at any time
        read_then(0, 4, gap, 1'(hold), BEHIND_LOOSE_BEAT, 0, tag);
        read_then(0, 6, gap, 1'(hold), BEHIND_UNKNOWN, 0, tag);
        read_then(0, 4, gap, 1'(hold), BEHIND_UNKNOWN, 0, tag);
      end
    end

    // a read that waits at the head for room in the response buffer, with a job right behind
    /*verilator unroll_disable*/ for (int k = 0; k < 3; k++) begin
      wait_idle();
      rsp_hold_low = 1'b1;
      /*verilator unroll_disable*/ for (int i = 0; i < RSP_DEPTH; i++)
        send_reg_read(0, 8);
      send_reg_read(0, k == 0 ? 9 : 2 * (k - 1));
      send_job(1101, tag++);
      wait_sent();
      tick(40);
      rsp_hold_low = 1'b0;
    end

    // copies standing in the queues: occupancy and slice copies with a job behind
    wait_idle();
    egr_mode = E_OFF;
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++)
      send_job(1101, tag++);
    wait_sent();
    tick(40);
    /*verilator unroll_disable*/ for (int hold = 0; hold < 2; hold++) begin
      /*verilator unroll_disable*/ for (int gap = 1; gap <= 4; gap++) begin
        read_then(gap, 8'h40 + port[gap - 1] % 64, gap, 1'(hold), BEHIND_JOB, 1101, tag);
        tick(30);
        read_then(gap, 0, gap, 1'(hold), BEHIND_JOB, 1101, tag);
        tick(30);
      end
    end
    wait_idle();

    // reads right behind a count, a descriptor and an empty answer shown at the ports
    shown_check = 1'b1;
    egr_mode = E_RANDOM;
    egr_pct = 60;
    /*verilator unroll_disable*/ for (int i = 0; i < 24; i++) begin
      int s = i % 4;
      send_job(1100, tag++);
      wait_shown(SHOWN_COUNT, 0, 60);
      send_reg_read(0, i % 2 == 0 ? 0 : 2);
      send_job(1100, tag++);
      wait_shown(SHOWN_PULL, s, 60);
      send_reg_read(1 + s, i % 2 == 0 ? 2 : 0);
      wait_shown(SHOWN_EMPTY, s, 60);
      send_reg_read(1 + s, 4);
      wait_sent();
    end
    shown_check = 1'b0;
    wait_idle();
    read_mapped();
    wait_responses();
  endtask

  // Reads the OCC register of a port until it shows the wanted count.
  task automatic wait_occupancy(int port, int wanted, int polls = 40);
    /*verilator unroll_disable*/ for (int i = 0; i < polls; i++) begin
      send_reg_read(1 + port / 64, 8'h40 + port % 64);
      wait_responses();
      if (int'(last_rsp_data[5:0]) == wanted)
        return;
      tick(10);
    end
    mismatch($sformatf("OCC of port %0d never read %0d in %0d reads", port, wanted, polls));
  endtask

  // In each case a few local ports of slice 1 are never pulled, and every other port is asked for
  // on every lane in every cycle. When they are full, one job meets them and 36 jobs of a group
  // without them follow. Only the lane that holds a waiting copy may stop, so the 36 jobs must be
  // counted and their copies delivered while the full ports stay full, each port's copies in job
  // order.
  localparam int FULL_SLICE = 1;
  localparam int FULL_GROUP = 100;
  localparam int LATER_GROUP = 200;
  localparam int MEETING_GROUP = 300;
  localparam int LATER_JOBS = 36;
  localparam int LATER_LIMIT = 300;

  // local ports of slice 1
  typedef struct {
    bit [63:0] full;
    bit [63:0] job;
    bit [63:0] later;
  } full_case_t;

  function automatic bit [63:0] local_map(int ports [$]);
    bit [63:0] map = '0;
    foreach (ports[i])
      map[ports[i]] = 1'b1;
    return map;
  endfunction

  function automatic string local_ports(bit [63:0] ports);
    string text = "";
    for (int p = 63; p >= 0; p--)
      if (ports[p])
        text = text == "" ? $sformatf("%0d", p) : $sformatf("%s, %0d", text, p);
    return {"{", text, "}"};
  endfunction

  function automatic string full_case_name(full_case_t full_case);
    return $sformatf("full %s, job %s", local_ports(full_case.full), local_ports(full_case.job));
  endfunction

  task automatic test_full_port();
    bit [31:0] tag = 32'he000_0000;
    bit [63:0] later = local_map('{14, 1, 31, 50, 61});
    full_case_t cases [$];
    string stalled = "";

    // the job that meets full port 20 in each shape
    cases.push_back('{local_map('{20}), local_map('{20}), later});
    cases.push_back('{local_map('{20}), local_map('{20, 3}), later});
    cases.push_back('{local_map('{20}), local_map('{45, 20}), later});
    cases.push_back('{local_map('{20}), local_map('{59, 45, 20}), later});
    cases.push_back('{local_map('{20}), local_map('{59, 45, 20, 3}), later});
    cases.push_back('{local_map('{20}), local_map('{45, 20, 3}), later});
    cases.push_back('{local_map('{20}), local_map('{20, 9, 3}), later});
    cases.push_back('{local_map('{20}), local_map('{59, 45, 20, 9, 3}), later});

    // jobs that also hold a port that the later jobs share
    cases.push_back('{local_map('{20}), local_map('{21, 20, 14}), later});
    cases.push_back('{local_map('{20}), local_map('{45, 20, 14, 1}), later});
    cases.push_back('{local_map('{20, 12}), local_map('{21, 20, 12, 2}), local_map('{2, 1, 31, 50, 61})});
    cases.push_back('{local_map('{42}), local_map('{61, 51, 43, 42, 37, 29, 10}), local_map('{37, 15, 17, 23, 52})});

    /*verilator unroll_disable*/ foreach (cases[k]) begin
      int start;
      int waiting;
      send_table_write(FULL_GROUP, {128'd0, cases[k].full, 64'd0});
      send_table_write(MEETING_GROUP, {128'd0, cases[k].job, 64'd0});
      send_table_write(LATER_GROUP, {128'd0, cases[k].later, 64'd0});

      // full ports filled
      egr_mode = E_ALL;
      egr_pct = 100;
      gap_pct = 0;
      for (int p = 0; p < 64; p++)
        hold_port[64 * FULL_SLICE + p] = cases[k].full[p];
      /*verilator unroll_disable*/ for (int i = 0; i < QUEUE_DEPTH; i++)
        send_job(FULL_GROUP, tag++);
      wait_sent();
      /*verilator unroll_disable*/ for (int p = 0; p < 64; p++)
        if (cases[k].full[p])
          wait_occupancy(64 * FULL_SLICE + p, QUEUE_DEPTH);

      // the job that meets the full ports, then the jobs without them
      send_job(MEETING_GROUP, tag++);
      /*verilator unroll_disable*/ for (int i = 0; i < LATER_JOBS; i++)
        send_job(LATER_GROUP, tag++);
      start = cycle;
      do begin
        tick();
        waiting = 0;
        for (int p = 0; p < 64; p++)
          if (cases[k].later[p])
            waiting += port_q[64 * FULL_SLICE + p].size();
      end while ((beat_q.size() != 0 || offering || count_q.size() != 0 || waiting != 0) &&
                 cycle - start < LATER_LIMIT);
      if (waiting == 0 && count_q.size() == 0) begin
        $display("NOTE %s: all %0d later jobs %s counted and their copies delivered in %0d cycles",
                 full_case_name(cases[k]), LATER_JOBS, local_ports(cases[k].later), cycle - start);
      end else begin
        $display("NOTE %s: after %0d cycles %0d beats unsent, %0d counts missing, %0d copies of the later jobs %s not delivered",
                 full_case_name(cases[k]), LATER_LIMIT, beat_q.size() + offering, count_q.size(), waiting,
                 local_ports(cases[k].later));
        stalled = {stalled, " (", full_case_name(cases[k]), ")"};
      end

      // full ports still full
      for (int p = 0; p < 64; p++)
        if (cases[k].full[p] && nonempty[FULL_SLICE][p] !== 1'b1)
          mismatch($sformatf("the flag of full port %0d fell while it was never pulled", p));
      if (beat_q.size() == 0 && !offering) begin
        /*verilator unroll_disable*/ for (int p = 0; p < 64; p++)
          if (cases[k].full[p])
            wait_occupancy(64 * FULL_SLICE + p, QUEUE_DEPTH, 1);
      end

      // the ports pulled again: every copy arrives, in order
      wait_idle();
    end
    if (stalled != "")
      mismatch($sformatf("jobs without the full ports stopped behind them after the jobs%s", stalled));
  endtask

  // Full ports of slice 1 get single pulls while jobs for them wait in the lanes, so that each pull
  // frees one place and the lanes race for it. One copy alone may be in flight for that place,
  // whichever lane and slot entry peels it. A second copy would overflow the queue and overwrite a
  // descriptor, which the scoreboard sees as the port drains, and the queues must read full and no
  // more once the jobs stop.
  localparam int RACE_FILL_GROUP = 610;
  localparam int RACE_STOP_GROUP = 611;
  localparam int RACE_GROUP = 612;
  localparam int RACE_PARTNER = 10;       // above port 7, in another bank
  localparam int RACE_STOP = 40;
  localparam int RACE_SPACING = 8;        // cycles between pulls of one port
  localparam int RACE_GAP = 4;            // most cycles between two pulls of a sweep
  localparam int RACE_SETTLE = 20;        // from a job's acceptance past the race for its copy
  localparam int RACE_SWEEPS = 100;
  localparam int RACE_LIMIT = 20000;

  // Held ports filled to the queue depth, with no job left in the lanes.
  task automatic fill_held(bit [63:0] held, ref bit [31:0] tag);
    send_table_write(RACE_FILL_GROUP, {128'd0, held, 64'd0});
    egr_mode = E_ALL;
    egr_pct = 100;
    gap_pct = 0;
    for (int p = 0; p < 64; p++)
      hold_port[64 * FULL_SLICE + p] = held[p];
    /*verilator unroll_disable*/ for (int i = 0; i < QUEUE_DEPTH; i++)
      send_job(RACE_FILL_GROUP, tag++);
    wait_sent();
    /*verilator unroll_disable*/ for (int p = 0; p < 64; p++)
      if (held[p])
        wait_occupancy(64 * FULL_SLICE + p, QUEUE_DEPTH);
  endtask

  // Every job holds all the held ports, and every lane holds a job. A sweep pulls each held port
  // once, alone or with a neighbour in the same cycle, so the ports keep pace and the oldest lane
  // peels them all, one or two at a time, while the next lane waits for each.
  task automatic race_in_step(ref bit [31:0] tag);
    bit [63:0] held = 64'hff | 64'd1 << RACE_PARTNER;
    bit [63:0] sets [$];
    int pulls [64];
    int last_pull [64];
    int singles = 0;
    int pairs = 0;
    int start;
    bit more;
    for (int p = 0; p < 64; p++)
      if (held[p])
        sets.push_back(64'd1 << p);
    for (int p = 0; p < 7; p++)
      sets.push_back(64'd3 << p);
    sets.push_back(64'd1 << RACE_PARTNER | 64'd1 << 7);
    fill_held(held, tag);
    for (int p = 0; p < 64; p++) begin
      pulls[p] = 0;
      last_pull[p] = -100000;
    end

    // sweeps
    start = cycle;
    while (1) begin
      int least = RACE_SWEEPS;
      int ready [$];
      for (int p = 0; p < 64; p++)
        if (held[p] && pulls[p] < least)
          least = pulls[p];
      if (least == RACE_SWEEPS)
        break;
      if (cycle - start > RACE_LIMIT) begin
        mismatch($sformatf("single pulls of the full ports %s stopped after %0d cycles",
                           local_ports(held), RACE_LIMIT));
        break;
      end

      // sets whose ports are due, spaced and with copies still to come
      foreach (sets[k]) begin
        bit fits = 1'b1;
        for (int p = 0; p < 64; p++)
          if (sets[k][p] && (pulls[p] != least || cycle - last_pull[p] < RACE_SPACING ||
                             port_q[64 * FULL_SLICE + p].size() <= QUEUE_DEPTH + 1))
            fits = 1'b0;
        if (fits)
          ready.push_back(k);
      end
      if (ready.size() != 0) begin
        bit [63:0] set = sets[ready[below(ready.size())]];
        for (int p = 0; p < 64; p++)
          if (set[p]) begin
            script(64 * FULL_SLICE + p);
            pulls[p]++;
            last_pull[p] = cycle;
          end
        if ($countones(set) == 1)
          singles++;
        else
          pairs++;
      end
      repeat (1 + below(RACE_GAP)) begin
        while (beat_q.size() < 4)
          send_job(RACE_FILL_GROUP, tag++);
        tick();
      end
    end
    $display("NOTE last place in step %s: %0d single pulls and %0d pairs in %0d cycles",
             local_ports(held), singles, pairs, cycle - start);

    // copies still to come pulled out, so that the queues end full
    start = cycle;
    do begin
      more = 1'b0;
      for (int p = 0; p < 64; p++)
        if (held[p] && port_q[64 * FULL_SLICE + p].size() > QUEUE_DEPTH) begin
          more = 1'b1;
          if (cycle - last_pull[p] >= RACE_SPACING) begin
            script(64 * FULL_SLICE + p);
            last_pull[p] = cycle;
          end
        end
      tick();
    end while ((more || beat_q.size() != 0 || offering) && cycle - start < RACE_LIMIT);
    /*verilator unroll_disable*/ for (int p = 0; p < 64; p++)
      if (held[p])
        wait_occupancy(64 * FULL_SLICE + p, QUEUE_DEPTH);
    wait_idle();
  endtask

  // Jobs for full port 40 stop the lanes below the one under test, so that the next job loads it.
  // A row-0 port then gets one free place with no lane holding it, and two jobs back to back that
  // race for it. In the first turn the jobs hold the port alone, so the lane peels it into its
  // first slot entry. In the next two each job also holds port 63, which the lane peels at once.
  // The row-0 port comes with it into the second entry or alone a cycle later, as its bank allows,
  // and the two turns load the lane at both cycle parities to meet each case.
  task automatic race_by_lane(ref bit [31:0] tag);
    bit [63:0] held = 64'hff | 64'd1 << RACE_STOP;
    int stop = 64 * FULL_SLICE + RACE_STOP;
    send_table_write(RACE_STOP_GROUP, {128'd0, 64'd1 << RACE_STOP, 64'd0});
    for (int b = 0; b < 8; b++) begin
      send_table_write(RACE_GROUP + b, {128'd0, 64'd1 << b, 64'd0});
      send_table_write(RACE_GROUP + 8 + b, {128'd0, 64'd1 << 63 | 64'd1 << b, 64'd0});
    end
    fill_held(held, tag);
    /*verilator unroll_disable*/ for (int lane = 0; lane < LANES; lane++) begin
      int order [$];
      for (int b = 0; b < 8; b++)
        order.insert(below(b + 1), b);

      // lanes below stopped
      /*verilator unroll_disable*/ for (int i = 0; i < lane; i++)
        send_job(RACE_STOP_GROUP, tag++);
      wait_sent();
      tick(RACE_SETTLE);

      /*verilator unroll_disable*/ foreach (order[i]) begin
        /*verilator unroll_disable*/ for (int turn = 0; turn < 3; turn++) begin
          int port = 64 * FULL_SLICE + order[i];
          int group = RACE_GROUP + (turn == 0 ? 0 : 8) + order[i];
          if (cycle % 2 != 0)
            tick();
          script(port);
          tick(1 + turn % 2);
          send_job(group, tag++);
          send_job(group, tag++);
          wait_sent();
          tick(RACE_SETTLE);
          script(port);
          tick(RACE_SPACING);
        end
      end

      // lanes below freed one pull at a time
      /*verilator unroll_disable*/ for (int i = 0; i < lane; i++) begin
        script(stop);
        tick(RACE_SPACING);
      end
    end

    // queues end full
    /*verilator unroll_disable*/ for (int p = 0; p < 64; p++)
      if (held[p])
        wait_occupancy(64 * FULL_SLICE + p, QUEUE_DEPTH);
    wait_idle();
  endtask

  task automatic test_last_place();
    bit [31:0] tag = 32'hd000_0000;
    race_in_step(tag);
    race_by_lane(tag);
  endtask

  // Jobs with the same number of ports in each bank of every slice, back to back and in turn, with
  // every lane asking in every cycle. Each mix must keep eight copies per slice per cycle.
  localparam int BALANCED_WARMUP = 500;
  localparam int BALANCED_WINDOW = 2000;

  function automatic bit [255:0] ports_per_bank(int count);
    bit [255:0] row = '0;
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 8; b++)
        for (int n = 0; n < count; n++) begin
          int k = below(8);
          while (row[64 * s + 8 * k + b])
            k = (k + 1) % 8;
          row[64 * s + 8 * k + b] = 1'b1;
        end
    return row;
  endfunction

  task automatic feed_in_turn(int cycles, int first_group, int groups, ref int next, ref bit [31:0] tag);
    repeat (cycles) begin
      while (beat_q.size() < 4) begin
        send_job(first_group + next, tag);
        tag++;
        next = (next + 1) % groups;
      end
      tick();
    end
  endtask

  task automatic balanced_rate(string name, int first_group, int groups, ref bit [31:0] tag);
    longint base [4];
    longint total = 0;
    int next = 0;
    string slices = "";
    egr_mode = E_ALL;
    egr_pct = 100;
    gap_pct = 0;
    feed_in_turn(BALANCED_WARMUP, first_group, groups, next, tag);
    base = delivered;
    feed_in_turn(BALANCED_WINDOW, first_group, groups, next, tag);
    for (int s = 0; s < 4; s++) begin
      total += delivered[s] - base[s];
      slices = $sformatf("%s %0.3f", slices, real'(delivered[s] - base[s]) / real'(BALANCED_WINDOW));
    end
    print_rate(name, total, BALANCED_WINDOW);
    // The window's edges cut through the pulls in flight, which moves the count by a few
    // copies, so one cycle's copies of each slice are allowed.
    if (total < 8 * 4 * (BALANCED_WINDOW - 1))
      mismatch($sformatf("%s: %0d copies in %0d cycles, below eight per slice per cycle (slices%s)",
                         name, total, BALANCED_WINDOW, slices));
    wait_drained();
  endtask

  task automatic test_balanced();
    bit [31:0] tag = 32'hf000_0000;

    // eight groups with one port in each bank, each bank's port turning with the group and slice,
    // and the same ports gathered, so that each group holds the one before it
    bit [255:0] gathered = '0;
    /*verilator unroll_disable*/ for (int v = 0; v < 8; v++) begin
      bit [255:0] row = '0;
      for (int s = 0; s < 4; s++)
        for (int b = 0; b < 8; b++)
          row[64 * s + 8 * ((b + v + s) % 8) + b] = 1'b1;
      send_table_write(1200 + v, row);
      gathered = gathered | row;
      send_table_write(1230 + v, gathered);
    end
    /*verilator unroll_disable*/ for (int g = 0; g < 4; g++) begin
      send_table_write(1210 + g, ports_per_bank(2));
      send_table_write(1220 + g, ports_per_bank(4));
    end
    wait_idle();
    balanced_rate("balanced_rate_a", 1200, 8, tag);
    balanced_rate("balanced_rate_2", 1210, 4, tag);
    balanced_rate("balanced_rate_4", 1220, 4, tag);
    balanced_rate("balanced_rate_nested", 1230, 8, tag);
    wait_idle();
  endtask

  // MAIN
  initial begin
    int seed;
    errors = 0;
    cycle = -1;
    test_name = "basic";
    void'($value$plusargs("test=%s", test_name));
    log_on = $test$plusargs("log");
    max_errors = 5;
    void'($value$plusargs("max_errors=%d", max_errors));
    max_cycles = 60000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17);
    foreach (test_name[i])
      rng = (rng ^ 64'(test_name[i])) * 64'h0000_0100_0000_01b3;
    if (rng == 0)
      rng = 1;

    rst_n = 1'b0;
    job_valid = 1'b0;
    job_sop = 1'b0;
    job_data = '0;
    rsp_ready = 1'b0;
    req_valid = '0;
    req_port = '0;
    scan_en = 1'b0;
    scan_in = '0;

    rst_prev = 1'b1;
    reset_left = 10;
    reset_a = -1000;
    reset_b = -1000;
    first_reset_a = -1;
    ready_pending = 1'b1;
    ready_cycle = -1;
    job_since_reset = 1'b0;
    armed = 1'b0;
    settled = 1'b0;
    settled_prev = 1'b0;
    last_job_cycle = 0;
    last_overfull_cycle = -100000;
    last_delivery_cycle = -100000;
    last_req_cycle = -100000;
    ready_low_run = 0;
    forbid_counts = 1'b0;
    shown_check = 1'b0;
    jobs_unsettled = 0;
    last_count_cycle = -100000;
    last_rsp_data = '0;
    beat_at_ready = 1'b0;
    request_at_ready = 1'b0;
    tw_active = 1'b0;
    tw_group = '0;
    tw_beats = 0;
    tw_row = '0;
    backlog_total = 0;
    overfull_ports = 0;
    offering = 1'b0;
    offer = '0;
    gap_pct = 0;
    rsp_pct = 100;
    rsp_hold_low = 1'b0;
    rsp_valid_prev = 1'b0;
    rsp_ready_prev = 1'b0;
    rsp_data_prev = '0;
    egr_mode = E_SMART;
    egr_pct = 100;
    flags_now = '0;
    flags_prev = '0;
    req_now = '0;
    req_prev = '0;
    for (int p = 0; p < PORTS; p++) begin
      hold_port[p] = 1'b0;
      outstanding[p] = 0;
    end
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < 4; s++)
        for (int b = 0; b < 8; b++)
          req_pipe[i][s][b] = '0;
    /*verilator unroll_disable*/ for (int s = 0; s < 4; s++) begin
      delivered[s] = 0;
      last_pull_cycle[s] = -100000;
      last_empty_cycle[s] = -100000;
      /*verilator unroll_disable*/ for (int b = 0; b < 8; b++) begin
        script_valid[s][b] = 1'b0;
        script_port[s][b] = '0;
        rr_ptr[s][b] = 0;
        last_port[s][b] = '0;
      end
    end
    clear_counters();
    for (int g = 0; g < GROUPS; g++)
      table_model[g] = '0;

    fork
      forever begin
        @(posedge clk);
        #1ps;
        cycle_step();
      end
    join_none

    wait_ready();
    case (test_name)
      "basic": test_basic();
      "workload": test_workload();
      "quarter": test_quarter();
      "refill": test_refill();
      "rsp_stall": test_rsp_stall();
      "flags": test_flags();
      "framing": test_framing();
      "port_hold": begin
        test_port_hold();
        test_full_port();
        test_last_place();
      end
      "reset": test_reset();
      "repeat_group": begin
        test_repeat_group();
        test_balanced();
        test_balanced();
      end
      "counters": begin
        test_counters();
        test_read_order();
      end
      "random": test_random();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    read_mapped();
    wait_responses();
    if (count_q.size() != 0 || backlog_total != 0 || rsp_q.size() != 0)
      mismatch($sformatf("traffic left at the end: %s", idle_state()));
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
