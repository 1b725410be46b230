// Unit bench of the slice: per-port order, egress latency, flags, registers and copy rate.
module mcr_slice_unit_tb;

  import mcr_pkg::*;

  localparam int RANDOM_CYCLES = 30000;
  localparam int RATE_WARMUP = 200;
  localparam int RATE_WINDOW = 2000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int RATE_TARGET = LANES >= 5 ? 8 : (LANES < 4 ? 2 * LANES : 0);   // none set for 4
  localparam logic [7:0] LAYOUT_REVISION = 8'd0;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         job_valid = 1'b0;
  logic [63:0]  job_map = '0;
  logic [31:0]  job_desc = '0;
  logic         job_credit;
  logic         reg_valid = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_rvalid;
  logic [31:0]  reg_rdata;
  logic [7:0]   egr_req_valid = '0;
  logic [23:0]  egr_req_port = '0;
  logic [7:0]   egr_desc_valid;
  logic [255:0] egr_desc;
  logic [63:0]  egr_nonempty;
  logic [7:0]   scan_out;

  mcr_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid),
    .job_map(job_map),
    .job_desc(job_desc),
    .job_credit(job_credit),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata),
    .egr_req_valid(egr_req_valid),
    .egr_req_port(egr_req_port),
    .egr_desc_valid(egr_desc_valid),
    .egr_desc(egr_desc),
    .egr_nonempty(egr_nonempty),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // BENCH STATE
  typedef enum int {
    PHASE_RESET,
    PHASE_RANDOM,
    PHASE_MIDRESET,
    PHASE_FILL,
    PHASE_GROUP_RATE,
    PHASE_FULL_RATE,
    PHASE_DRAIN,
    PHASE_REGISTERS
  } phase_t;

  phase_t      phase = PHASE_RESET;
  int          cycle = 0;
  int          phase_cycle = 0;
  int          errors = 0;
  int          credits = 0;
  int          jobs_sent = 0;
  longint      copies_sent = 0;
  longint      pulls_seen = 0;
  longint      empties_seen = 0;
  int unsigned expected [64][$];

  // EGRESS HISTORY, BY CYCLE MODULO 8
  logic [7:0]  request_valid_at [8] = '{default: '0};
  logic [23:0] request_port_at [8];
  logic [63:0] request_mask_at [8];
  logic [63:0] nonempty_at [8];

  // REGISTER READS IN FLIGHT
  int          read_due [$];
  logic [7:0]  read_address [$];
  logic [31:0] read_data [256];

  // copy rate
  longint      rate_copies = 0;
  int          rate_cycles = 0;
  int          highest_fill = 0;

  function automatic logic [63:0] group_map();
    logic [63:0] map = '0;
    for (int bank = 0; bank < 8; bank++) begin
      map[8 * bank + bank] = 1'b1;
    end
    return map;
  endfunction

  function automatic logic [63:0] random_map();
    logic [63:0] map;
    int unsigned mode = $urandom_range(0, 9);
    case (mode)
      0: map = '0;
      1: map = '1;
      2: map = {$urandom, $urandom};
      3: map = 64'd1 << $urandom_range(0, 63);
      4: map = group_map();
      5: map = 64'h8000_0000_0000_0001;
      6: map = 64'h0000_00ff_0000_0000;
      default: begin
        map = '0;
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          map[bit_index] = ($urandom_range(0, 7) == 0);
        end
      end
    endcase
    return map;
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // CYCLE PROCESS
  // Inputs for cycle c + 1 are set at the edge that ends cycle c, from the
  // outputs of cycle c.
  always @(posedge clk) begin
    int slot_request;
    int slot_before;
    logic [7:0] next_valid;
    logic [23:0] next_port;
    logic [63:0] next_mask;
    int pull_percent;
    bit send;
    logic [63:0] map;

    cycle <= cycle + 1;
    phase_cycle = phase_cycle + 1;

    // EGRESS RESPONSES
    slot_request = (cycle + 5) % 8;   // cycle - 3
    slot_before = (cycle + 4) % 8;    // cycle - 4
    if (cycle >= 8) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (request_valid_at[slot_request][lane]) begin
          int port;
          port = 8 * request_port_at[slot_request][3 * lane +: 3] + lane;
          if (egr_desc_valid[lane]) begin
            check(expected[port].size() != 0, $sformatf("port %0d delivered a descriptor that was never sent", port));
            if (expected[port].size() != 0) begin
              check(egr_desc[32 * lane +: 32] == expected[port][0], $sformatf("port %0d delivered %h, expected %h", port, egr_desc[32 * lane +: 32], expected[port][0]));
              void'(expected[port].pop_front());
            end
            pulls_seen++;
          end else begin
            check(!(nonempty_at[slot_request][port] && !request_mask_at[slot_before][port]), $sformatf("port %0d flagged but empty", port));
            empties_seen++;
          end
        end else begin
          check(!egr_desc_valid[lane], $sformatf("lane %0d gave a descriptor with no request", lane));
        end
      end
    end
    nonempty_at[cycle % 8] <= egr_nonempty;

    // REGISTER RESPONSES
    if (cycle >= 8) begin
      check(reg_rvalid == (read_due.size() != 0 && read_due[0] == cycle), "reg_rvalid at the wrong cycle");
    end
    if (read_due.size() != 0 && read_due[0] == cycle) begin
      read_data[read_address[0]] = reg_rdata;
      void'(read_due.pop_front());
      void'(read_address.pop_front());
    end

    // CREDITS
    if (job_credit) begin
      credits++;
    end

    // PHASES
    case (phase)
      PHASE_RESET: begin
        if (phase_cycle == 10) begin
          rst_n <= 1'b1;
        end
        if (phase_cycle == 14) begin
          credits = JOB_CREDITS;
          phase = PHASE_RANDOM;
          phase_cycle = 0;
        end
      end
      PHASE_RANDOM: begin
        if (phase_cycle == RANDOM_CYCLES) begin
          phase = PHASE_MIDRESET;
          phase_cycle = 0;
        end
      end
      PHASE_MIDRESET: begin
        // Reset with jobs and copies in flight: everything is dropped and
        // the counts start again.
        if (phase_cycle == 6) begin
          rst_n <= 1'b0;
        end
        if (phase_cycle == 16) begin
          rst_n <= 1'b1;
        end
        if (phase_cycle == 20) begin
          for (int port = 0; port < 64; port++) begin
            expected[port].delete();
          end
          credits = JOB_CREDITS;
          copies_sent = 0;
          pulls_seen = 0;
          empties_seen = 0;
          phase = PHASE_FILL;
          phase_cycle = 0;
        end
      end
      PHASE_FILL: begin
        if (phase_cycle == 3000) begin
          phase = PHASE_GROUP_RATE;
          phase_cycle = 0;
        end
      end
      PHASE_GROUP_RATE: begin
        if (phase_cycle == RATE_WARMUP) begin
          rate_copies = 0;
          rate_cycles = 0;
        end
        if (phase_cycle == RATE_WARMUP + RATE_WINDOW) begin
          $display("group rate: %0.3f copies per cycle", real'(rate_copies) / real'(rate_cycles));
          check(rate_copies >= RATE_TARGET * rate_cycles - 8, "group copy rate below target");
          phase = PHASE_FULL_RATE;
          phase_cycle = 0;
        end
      end
      PHASE_FULL_RATE: begin
        if (phase_cycle == RATE_WARMUP) begin
          rate_copies = 0;
          rate_cycles = 0;
        end
        if (phase_cycle == RATE_WARMUP + RATE_WINDOW) begin
          $display("full-map rate: %0.3f copies per cycle", real'(rate_copies) / real'(rate_cycles));
          check(rate_copies >= RATE_TARGET * rate_cycles - 8, "full-map copy rate below target");
          phase = PHASE_DRAIN;
          phase_cycle = 0;
        end
      end
      PHASE_DRAIN: begin
        bit left;
        left = 1'b0;
        for (int port = 0; port < 64; port++) begin
          left = left | (expected[port].size() != 0);
        end
        if (!left && phase_cycle > 200) begin
          phase = PHASE_REGISTERS;
          phase_cycle = 0;
        end
        check(phase_cycle < DRAIN_LIMIT, "queues did not drain");
        if (phase_cycle >= DRAIN_LIMIT) begin
          $finish;
        end
      end
      PHASE_REGISTERS: begin
        if (phase_cycle == 200) begin
          check(read_data[SLICE_CONFIG] == {LAYOUT_REVISION, 8'(EGRESS_LATENCY), 8'(JOB_CREDITS), 8'(LANES)},
                $sformatf("CONFIG %h", read_data[SLICE_CONFIG]));
          check({read_data[SLICE_COPIES_HI][15:0], read_data[SLICE_COPIES_LO]} == 48'(copies_sent), $sformatf("COPIES %0d, sent %0d", read_data[SLICE_COPIES_LO], copies_sent));
          check({read_data[SLICE_PULLS_HI][15:0], read_data[SLICE_PULLS_LO]} == 48'(pulls_seen), $sformatf("PULLS %0d, seen %0d", read_data[SLICE_PULLS_LO], pulls_seen));
          check({read_data[SLICE_EMPTY_HI][15:0], read_data[SLICE_EMPTY_LO]} == 48'(empties_seen), $sformatf("EMPTY %0d, seen %0d", read_data[SLICE_EMPTY_LO], empties_seen));
          for (int port = 0; port < 64; port++) begin
            check(read_data[SLICE_OCC_BASE + port] == 0, $sformatf("OCC %0d not zero", port));
          end
          check(credits == JOB_CREDITS, $sformatf("credits %0d at the end", credits));
          $display("jobs %0d, copies %0d, pulls %0d, empty requests %0d, highest fill in bank 0 %0d", jobs_sent, copies_sent, pulls_seen, empties_seen, highest_fill);
          if (errors == 0) begin
            $display("PASS");
          end else begin
            $display("FAIL: %0d errors", errors);
          end
          $finish;
        end
      end
      default: begin
      end
    endcase

    // QUEUE FILL
    for (int row = 0; row < 8 && phase != PHASE_RESET; row++) begin
      highest_fill = highest_fill > dut.g_bank[0].u_bank.count[row] ? highest_fill : dut.g_bank[0].u_bank.count[row];
    end

    // COPY RATE
    if (phase == PHASE_GROUP_RATE || phase == PHASE_FULL_RATE) begin
      for (int bank = 0; bank < 8; bank++) begin
        rate_copies += dut.copy_written[bank];
      end
      rate_cycles++;
    end

    // JOBS
    send = 1'b0;
    map = '0;
    if (credits > 0) begin
      case (phase)
        PHASE_RANDOM: begin
          send = ($urandom_range(0, 99) < 60);
          map = random_map();
        end
        PHASE_FILL: begin
          send = ($urandom_range(0, 99) < 50);
          map = random_map();
        end
        PHASE_GROUP_RATE: begin
          send = 1'b1;
          map = group_map();
        end
        PHASE_FULL_RATE: begin
          send = 1'b1;
          map = '1;
        end
        default: begin
        end
      endcase
    end
    if (send) begin
      logic [31:0] descriptor;
      descriptor = {jobs_sent[15:0], 16'($urandom)};
      credits--;
      jobs_sent++;
      for (int port = 0; port < 64; port++) begin
        if (map[port]) begin
          expected[port].push_back(descriptor);
          copies_sent++;
        end
      end
      job_map <= map;
      job_desc <= descriptor;
    end
    job_valid <= send;

    // EGRESS REQUESTS
    case (phase)
      PHASE_RANDOM: pull_percent = (phase_cycle / 2000) % 2 == 0 ? 70 : 20;
      PHASE_FILL: pull_percent = phase_cycle < 2000 ? 0 : 100;
      PHASE_GROUP_RATE: pull_percent = 100;
      PHASE_FULL_RATE: pull_percent = 100;
      PHASE_DRAIN: pull_percent = 100;
      default: pull_percent = 0;
    endcase
    next_valid = '0;
    next_port = '0;
    next_mask = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if ($urandom_range(0, 99) < pull_percent) begin
        int row;
        row = $urandom_range(0, 7);
        if (phase == PHASE_GROUP_RATE) begin
          row = lane;
        end else if (phase == PHASE_FULL_RATE) begin
          row = (phase_cycle + lane) % 8;
        end else if ($urandom_range(0, 3) != 0) begin
          for (int tries = 0; tries < 8; tries++) begin
            if (!egr_nonempty[8 * row + lane]) begin
              row = (row + 1) % 8;
            end
          end
        end
        next_valid[lane] = 1'b1;
        next_port[3 * lane +: 3] = 3'(row);
        next_mask[8 * row + lane] = 1'b1;
      end
    end
    egr_req_valid <= next_valid;
    egr_req_port <= next_port;
    request_valid_at[(cycle + 1) % 8] <= next_valid;
    request_port_at[(cycle + 1) % 8] <= next_port;
    request_mask_at[(cycle + 1) % 8] <= next_mask;

    // REGISTER REQUESTS
    reg_valid <= 1'b0;
    reg_write <= 1'b0;
    if (phase == PHASE_REGISTERS && phase_cycle >= 10 && phase_cycle < 10 + 72) begin
      int index;
      logic [7:0] address;
      index = phase_cycle - 10;
      if (index < 6) begin
        address = 8'(index);
      end else if (index == 6) begin
        address = SLICE_CONFIG;
      end else if (index == 7) begin
        address = 8'h3f;
      end else begin
        address = SLICE_OCC_BASE + 8'(index - 8);
      end
      reg_valid <= 1'b1;
      reg_addr <= address;
      read_due.push_back(cycle + 3);
      read_address.push_back(address);
    end
  end

endmodule
