// Unit bench of the top's decoder, table, count, register and response paths with stand-in slices.
module mcr_top_unit_tb;

  localparam bit [3:0] OP_JOB = 4'h1;
  localparam bit [3:0] OP_TABLE_WRITE = 4'h2;
  localparam bit [3:0] OP_TABLE_READ = 4'h3;
  localparam bit [3:0] OP_REG_WRITE = 4'h4;
  localparam bit [3:0] OP_REG_READ = 4'h5;
  localparam int READY_CYCLES = 260;      // last cycle of rst_n low to job_ready
  localparam bit [2:0] TARGET_LAST = 3'd4;
  localparam bit [7:0] TOP_REVISION = 8'd0;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         job_valid = 1'b0;
  logic         job_sop = 1'b0;
  logic [63:0]  job_data = '0;
  logic         job_ready;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [63:0]  rsp_data;
  logic         cnt_valid;
  logic [8:0]   cnt_count;
  logic [31:0]  cnt_desc;
  logic [7:0]   desc_valid [4];
  logic [255:0] desc [4];
  logic [63:0]  nonempty [4];
  logic [7:0]   scan_out;

  mcr_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_valid       (job_valid),
    .job_sop         (job_sop),
    .job_data        (job_data),
    .job_ready       (job_ready),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .cnt_valid       (cnt_valid),
    .cnt_count       (cnt_count),
    .cnt_desc        (cnt_desc),
    .egr0_req_valid  (8'h00),
    .egr0_req_port   (24'h0),
    .egr0_desc_valid (desc_valid[0]),
    .egr0_desc       (desc[0]),
    .egr0_nonempty   (nonempty[0]),
    .egr1_req_valid  (8'h00),
    .egr1_req_port   (24'h0),
    .egr1_desc_valid (desc_valid[1]),
    .egr1_desc       (desc[1]),
    .egr1_nonempty   (nonempty[1]),
    .egr2_req_valid  (8'h00),
    .egr2_req_port   (24'h0),
    .egr2_desc_valid (desc_valid[2]),
    .egr2_desc       (desc[2]),
    .egr2_nonempty   (nonempty[2]),
    .egr3_req_valid  (8'h00),
    .egr3_req_port   (24'h0),
    .egr3_desc_valid (desc_valid[3]),
    .egr3_desc       (desc[3]),
    .egr3_nonempty   (nonempty[3]),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  always #0.4545 clk = ~clk;

  // MODEL
  typedef struct {
    bit        check;
    bit [63:0] data;
  } beat_t;

  bit [255:0]  table_rows [bit [11:0]];
  bit [40:0]   expected_counts [$];      // {count, desc}
  bit [95:0]   expected_jobs [4][$];     // {map, desc} per slice
  beat_t       expected_beats [$];
  bit          assembling;
  int          data_beats;
  bit [11:0]   write_group;
  bit [255:0]  write_row;
  longint      drop_beats;
  longint      drop_packets;
  bit [15:0]   drop_hold [2];
  longint      jobs_sent;
  longint      copies_sent;
  int          slice_accesses [4];
  int          slice_seen [4];
  int          errors;
  int          cycle;
  int          in_reset;               // outputs ignored while nonzero
  bit          exact_counters;         // JOBS and COPIES are quiet

  function automatic int popcount(bit [255:0] value);
    int total = 0;
    for (int bit_index = 0; bit_index < 256; bit_index++)
      total += int'(value[bit_index]);
    return total;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void expect_word(bit check, bit [31:0] word);
    beat_t beat;
    beat.check = check;
    beat.data = {32'h0, word};
    expected_beats.push_back(beat);
  endfunction

  function automatic void model_register(bit write, bit [2:0] target, bit [7:0] address);
    if (write && target > TARGET_LAST) begin
      drop_packets++;
      drop_beats++;
      return;
    end
    if (target >= 1 && target <= 4)
      slice_accesses[target - 1]++;
    if (!write) begin
      if (target >= 5)
        expect_word(1, 0);
      else if (target != 0)
        expect_word(1, {24'hc0ffee, address});
      else if (address == 8'h04 || address == 8'h06) begin
        longint value = address == 8'h04 ? drop_beats : drop_packets;
        drop_hold[address[1]] = value[47:32];
        expect_word(1, value[31:0]);
      end else if (address == 8'h05 || address == 8'h07)
        expect_word(1, {16'h0, drop_hold[address[1]]});
      else if (address <= 8'h03)
        expect_word(exact_counters, address[0] ? 32'h0 : (address[1] ? copies_sent[31:0] : jobs_sent[31:0]));
      else if (address == 8'h08)
        expect_word(1, {TOP_REVISION, 8'h0, 8'd12, 8'd6});
      else if (address == 8'h09)
        expect_word(exact_counters, 32'hcccc);
      else
        expect_word(1, 0);
    end else if (target == 0) begin
      if (address == 8'h04)
        drop_beats = 0;
      if (address == 8'h06)
        drop_packets = 0;
      if (address == 8'h04 || address == 8'h06)
        drop_hold[address[1]] = 0;
    end
  endfunction

  function automatic void model_beat(bit sop, bit [63:0] data);
    if (sop) begin
      if (assembling) begin
        drop_packets++;
        drop_beats += data_beats + 1;
        assembling = 0;
      end
      case (data[63:60])
        OP_JOB: begin
          bit [255:0] row = table_rows.exists(data[43:32]) ? table_rows[data[43:32]] : '0;
          expected_counts.push_back({9'(popcount(row)), data[31:0]});
          for (int slice = 0; slice < 4; slice++)
            expected_jobs[slice].push_back({row[64 * slice +: 64], data[31:0]});
          jobs_sent++;
          copies_sent += popcount(row);
        end
        OP_TABLE_WRITE: begin
          assembling = 1;
          data_beats = 0;
          write_group = data[11:0];
        end
        OP_TABLE_READ: begin
          bit [255:0] row = table_rows.exists(data[11:0]) ? table_rows[data[11:0]] : '0;
          for (int quarter = 0; quarter < 4; quarter++) begin
            beat_t beat;
            beat.check = 1;
            beat.data = row[64 * quarter +: 64];
            expected_beats.push_back(beat);
          end
        end
        OP_REG_WRITE: model_register(1, data[58:56], data[55:48]);
        OP_REG_READ: model_register(0, data[58:56], data[55:48]);
        default: begin
          drop_packets++;
          drop_beats++;
        end
      endcase
    end else if (assembling) begin
      write_row[64 * data_beats +: 64] = data;
      data_beats++;
      if (data_beats == 4) begin
        table_rows[write_group] = write_row;
        assembling = 0;
      end
    end else begin
      drop_beats++;
    end
  endfunction

  function automatic void model_reset();
    table_rows.delete();
    expected_counts.delete();
    for (int slice = 0; slice < 4; slice++)
      expected_jobs[slice].delete();
    expected_beats.delete();
    assembling = 0;
    drop_beats = 0;
    drop_packets = 0;
    drop_hold = '{default: 0};
    jobs_sent = 0;
    copies_sent = 0;
    slice_accesses = '{default: 0};
    slice_seen = '{default: 0};
  endfunction

  // MONITOR
  function automatic bit slice_reg_valid(int slice);
    case (slice)
      0: return dut.u_slice0.reg_valid;
      1: return dut.u_slice1.reg_valid;
      2: return dut.u_slice2.reg_valid;
      default: return dut.u_slice3.reg_valid;
    endcase
  endfunction

  bit          transferred;
  int          ready_cycle;
  int          last_low_cycle;
  int          credit_total [4];

  always @(posedge clk) begin
    cycle++;
    if (cycle > 3 && $isunknown({job_ready, rsp_valid, cnt_valid}))
      fail("control output unknown");
    transferred = job_valid && job_ready;
    // a beat taken in a cycle with rst_n low is discarded
    if (!rst_n) begin
      last_low_cycle = cycle;
      ready_cycle = -1;
      model_reset();
      in_reset = 2;
    end
    if (job_ready && ready_cycle < 0 && cycle > last_low_cycle) begin
      ready_cycle = cycle;
      if (cycle - last_low_cycle != READY_CYCLES)
        fail($sformatf("job_ready rose %0d cycles after reset", cycle - last_low_cycle));
      if (dut.slice_rst_n_q != 4'hf)
        fail("slices not released with job_ready");
    end
    if (transferred && rst_n)
      model_beat(job_sop, job_data);
    if (in_reset > 0) begin
      in_reset--;
    end else begin
      if (cnt_valid) begin
        if (expected_counts.size() == 0)
          fail("unexpected count");
        else begin
          bit [40:0] want;
          want = expected_counts.pop_front();
          if ({cnt_count, cnt_desc} != want)
            fail($sformatf("count %0d desc %h, expected %0d %h", cnt_count, cnt_desc, want[40:32], want[31:0]));
        end
      end
      if (rsp_valid && rsp_ready) begin
        if (expected_beats.size() == 0)
          fail($sformatf("unexpected response %h", rsp_data));
        else begin
          beat_t want;
          want = expected_beats.pop_front();
          if (want.check && rsp_data != want.data)
            fail($sformatf("response %h, expected %h", rsp_data, want.data));
        end
      end
      for (int slice = 0; slice < 4; slice++) begin
        logic        valid;
        logic [63:0] map;
        logic [31:0] descriptor;
        case (slice)
          0: begin valid = dut.u_slice0.job_valid; map = dut.u_slice0.job_map; descriptor = dut.u_slice0.job_desc; end
          1: begin valid = dut.u_slice1.job_valid; map = dut.u_slice1.job_map; descriptor = dut.u_slice1.job_desc; end
          2: begin valid = dut.u_slice2.job_valid; map = dut.u_slice2.job_map; descriptor = dut.u_slice2.job_desc; end
          default: begin valid = dut.u_slice3.job_valid; map = dut.u_slice3.job_map; descriptor = dut.u_slice3.job_desc; end
        endcase
        if (slice_reg_valid(slice))
          slice_seen[slice]++;
        if (valid) begin
          if (expected_jobs[slice].size() == 0)
            fail($sformatf("unexpected job at slice %0d", slice));
          else begin
            bit [95:0] want;
            want = expected_jobs[slice].pop_front();
            if ({map, descriptor} != want)
              fail($sformatf("slice %0d job %h %h, expected %h %h", slice, map, descriptor, want[95:32], want[31:0]));
          end
        end
      end
    end
  end

  // DRIVER
  bit        stream_sop [$];
  bit [63:0] stream_data [$];
  int        valid_percent = 80;
  int        ready_percent = 70;

  always @(negedge clk) begin
    if (transferred && stream_data.size() != 0) begin
      void'(stream_sop.pop_front());
      void'(stream_data.pop_front());
    end
    transferred = 0;
    if (stream_data.size() != 0 && ($urandom % 100) < valid_percent) begin
      job_valid <= 1'b1;
      job_sop <= stream_sop[0];
      job_data <= stream_data[0];
    end else begin
      job_valid <= 1'b0;
      job_sop <= 1'($urandom);
      job_data <= {$urandom, $urandom};
    end
    rsp_ready <= ($urandom % 100) < ready_percent;
  end

  function automatic void send(bit sop, bit [63:0] data);
    stream_sop.push_back(sop);
    stream_data.push_back(data);
  endfunction

  function automatic bit [11:0] pick_group();
    // a few groups in every bank, so writes are often read back
    return {4'($urandom), 4'h0, 4'($urandom % 3)};
  endfunction

  function automatic void send_table_write(bit [11:0] group, int beats);
    send(1, {OP_TABLE_WRITE, 48'($urandom), group});
    for (int beat = 0; beat < beats; beat++) begin
      bit [63:0] data = {$urandom, $urandom};
      case ($urandom % 4)
        0: data = '1;
        1: data = '0;
        default: ;
      endcase
      send(0, data);
    end
  endfunction

  function automatic void send_random_packet();
    int choice = $urandom % 100;
    bit [2:0] target = ($urandom % 4 == 0) ? 3'($urandom) : 3'd0;
    bit [7:0] address = ($urandom % 8 == 0) ? 8'($urandom) : 8'($urandom % 10);
    if (choice < 45)
      send(1, {OP_JOB, 16'($urandom), pick_group(), $urandom});
    else if (choice < 60)
      send_table_write(pick_group(), 4);
    else if (choice < 70)
      send(1, {OP_TABLE_READ, 48'($urandom), pick_group()});
    else if (choice < 78)
      send(1, {OP_REG_READ, 1'b0, target, address, 16'($urandom), $urandom});
    else if (choice < 82 && (target != 0 || address == 8'h04 || address == 8'h06 || address > 8'h07))
      send(1, {OP_REG_WRITE, 1'b0, target, address, 16'($urandom), $urandom});
    else if (choice < 88)
      send_table_write(pick_group(), $urandom % 4);
    else if (choice < 92)
      send(0, {$urandom, $urandom});
    else if (choice < 96)
      send(1, {4'(6 + $urandom % 10), 28'($urandom), $urandom});
    else
      send(1, {OP_REG_READ, 1'b0, 3'd0, 8'($urandom % 10), 48'($urandom)});
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int timeout = 0;
    while ((stream_data.size() != 0 || expected_counts.size() != 0 || expected_beats.size() != 0) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 200000)
      fail($sformatf("stream did not drain: %0d beats, %0d counts, %0d responses left",
                     stream_data.size(), expected_counts.size(), expected_beats.size()));
    wait_cycles(40);
  endtask

  task automatic reset_block(int length);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    stream_sop.delete();
    stream_data.delete();
    wait_cycles(length - 1);
    @(negedge clk);
    rst_n = 1'b1;
    wait (ready_cycle >= 0);
  endtask

  task automatic check_quiet_counters();
    exact_counters = 1;
    for (int address = 0; address < 10; address++)
      send(1, {OP_REG_READ, 4'h0, 8'(address), 48'h0});
    drain();
    exact_counters = 0;
  endtask

  // RUN
  initial begin
    int packets;
    packets = 3000;
    void'($value$plusargs("packets=%d", packets));
    ready_cycle = -1;
    last_low_cycle = 0;
    model_reset();
    wait_cycles(10);
    @(negedge clk);
    rst_n = 1'b1;
    wait (ready_cycle >= 0);

    // directed: written rows, zero rows, framing cases
    send_table_write(12'h123, 4);
    send(1, {OP_JOB, 16'h0, 12'h123, 32'h1111_1111});
    send(1, {OP_JOB, 16'h0, 12'h999, 32'h2222_2222});
    send(1, {OP_TABLE_READ, 48'h0, 12'h123});
    send_table_write(12'h456, 2);
    send(1, {OP_JOB, 16'h0, 12'h456, 32'h3333_3333});
    send(0, 64'hdead);
    send(1, {4'hf, 60'h0});
    send(1, {OP_REG_READ, 4'h0, 8'h04, 48'h0});
    send(1, {OP_REG_READ, 4'h0, 8'h06, 48'h0});
    send(1, {OP_REG_READ, 4'h2, 8'h40, 48'h0});
    send(1, {OP_REG_READ, 4'h7, 8'h00, 48'h0});
    drain();
    check_quiet_counters();

    // writes of every target, alone and cutting a table write at each point
    for (int target = 0; target < 8; target++) begin
      for (int cut = 0; cut < 5; cut++) begin
        if (cut < 4)
          send_table_write(12'h2a0 + 12'(target), cut);
        send(1, {OP_REG_WRITE, 1'b0, 3'(target), target == 0 ? 8'h08 : 8'(4 + 2 * (cut % 2)), 48'($urandom)});
        send(1, {OP_TABLE_READ, 48'h0, 12'h2a0 + 12'(target)});
        send(1, {OP_REG_READ, 4'h0, 8'h04, 48'h0});
        send(1, {OP_REG_READ, 4'h0, 8'h06, 48'h0});
      end
    end
    drain();
    check_quiet_counters();

    // random traffic, then the counters when quiet
    for (int packet = 0; packet < packets; packet++)
      send_random_packet();
    drain();
    check_quiet_counters();

    // a held-off response stream
    ready_percent = 5;
    for (int packet = 0; packet < 300; packet++)
      send(1, {OP_TABLE_READ, 48'h0, pick_group()});
    drain();
    ready_percent = 70;

    // back-to-back beats
    valid_percent = 100;
    for (int packet = 0; packet < 1000; packet++)
      send(1, {OP_JOB, 16'h0, pick_group(), $urandom});
    drain();

    // reset in the middle of traffic, then the table must read back zero
    for (int packet = 0; packet < 200; packet++)
      send_random_packet();
    wait_cycles(50);
    reset_block(8);
    for (int packet = 0; packet < 100; packet++)
      send(1, {OP_TABLE_READ, 48'h0, pick_group()});
    for (int packet = 0; packet < packets; packet++)
      send_random_packet();
    drain();
    check_quiet_counters();

    for (int slice = 0; slice < 4; slice++)
      if (slice_seen[slice] != slice_accesses[slice])
        fail($sformatf("slice %0d saw %0d register accesses, expected %0d", slice, slice_seen[slice], slice_accesses[slice]));
    $display("cycles %0d, jobs since reset %0d", cycle, jobs_sent);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
