// Top registers: four 48-bit event counters, configuration and credits.
module mcr_top_regs
  import mcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_q,
  input  logic        issue_reg_write_q,
  input  logic        issue_reg_read_q,
  input  logic [2:0]  issue_target_q,
  input  logic [7:0]  issue_address_q,
  input  logic [2:0]  drop_beats_q,
  input  logic [1:0]  drop_packets_q,
  input  logic        job_counted,
  input  logic [8:0]  copies_counted,
  input  logic [15:0] credits,
  output logic        read_valid,
  output logic [31:0] read_data
);

  localparam int JOBS = 0;
  localparam int COPIES = 1;
  localparam int DROP_BEATS = 2;
  localparam int DROP_PKTS = 3;

  // LOCAL RESET
  // The counters take their own copy of the reset, one cycle later, to keep
  // the load off rst_q. No event reaches them in that cycle.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_q;
  end

  // ACCESS DELAY
  // Accesses act four cycles after issue, so that a read answers in the same
  // cycle as a table or slice read. Drops act one cycle earlier, so that a
  // read sees exactly the drops of the beats ahead of it in the stream.
  // The credits are taken in the issue cycle and travel with the access,
  // because a job issued behind a read spends its credit before the read
  // acts.
  logic       access_read_q [3];
  logic       access_write_q [3];
  logic       access_mapped_q [3];
  logic [3:0] access_address_q [3];
  logic [2:0] drop_beats_delay_q [3];
  logic [1:0] drop_packets_delay_q [3];
  logic [15:0] credits_delay_q [3];
  logic       top_target;

  assign top_target = issue_target_q == TARGET_TOP;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      access_read_q <= '{default: 1'b0};
      access_write_q <= '{default: 1'b0};
      drop_beats_delay_q <= '{default: '0};
      drop_packets_delay_q <= '{default: '0};
    end else begin
      access_read_q[0] <= issue_reg_read_q & top_target;
      access_write_q[0] <= issue_reg_write_q & top_target;
      drop_beats_delay_q[0] <= drop_beats_q;
      drop_packets_delay_q[0] <= drop_packets_q;
      for (int stage = 1; stage < 3; stage++) begin
        access_read_q[stage] <= access_read_q[stage - 1];
        access_write_q[stage] <= access_write_q[stage - 1];
        drop_beats_delay_q[stage] <= drop_beats_delay_q[stage - 1];
        drop_packets_delay_q[stage] <= drop_packets_delay_q[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    access_mapped_q[0] <= issue_address_q <= TOP_CREDITS;
    access_address_q[0] <= issue_address_q[3:0];
    credits_delay_q[0] <= credits;
    for (int stage = 1; stage < 3; stage++) begin
      access_mapped_q[stage] <= access_mapped_q[stage - 1];
      access_address_q[stage] <= access_address_q[stage - 1];
      credits_delay_q[stage] <= credits_delay_q[stage - 1];
    end
  end

  // ACCESS DECODE
  logic       read_q;
  logic [3:0] address_q;
  logic       mapped_q;
  logic [15:0] credits_q;
  logic [3:0] clear_q;
  logic [3:0] capture_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_q <= 1'b0;
      clear_q <= '0;
      capture_q <= '0;
    end else begin
      read_q <= access_read_q[2];
      for (int index = 0; index < 4; index++) begin
        clear_q[index] <= access_write_q[2] && access_mapped_q[2] && access_address_q[2] == 4'(2 * index);
        capture_q[index] <= access_read_q[2] && access_mapped_q[2] && access_address_q[2] == 4'(2 * index);
      end
    end
  end

  always_ff @(posedge clk) begin
    address_q <= access_address_q[2];
    mapped_q <= access_mapped_q[2];
    credits_q <= credits_delay_q[2];
  end

  // COUNTERS
  logic [47:0] counter_q [4];
  logic [15:0] hold_q [4];
  logic [8:0]  increment [4];
  logic [8:0]  after_clear [4];

  assign increment[JOBS] = {8'd0, job_counted};
  assign increment[COPIES] = copies_counted;
  assign increment[DROP_BEATS] = {6'd0, drop_beats_delay_q[2]};
  assign increment[DROP_PKTS] = {7'd0, drop_packets_delay_q[2]};

  // A job or copy event that meets a clear is lost, since it belongs to a
  // job ahead of the clear. A drop that meets a clear belongs to a beat
  // behind it and is kept.
  assign after_clear[JOBS] = '0;
  assign after_clear[COPIES] = '0;
  assign after_clear[DROP_BEATS] = increment[DROP_BEATS];
  assign after_clear[DROP_PKTS] = increment[DROP_PKTS];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (reset_q) begin
        counter_q[index] <= '0;
        hold_q[index] <= '0;
      end else begin
        if (clear_q[index])
          counter_q[index] <= {39'd0, after_clear[index]};
        else
          counter_q[index] <= counter_q[index] + {39'd0, increment[index]};
        if (clear_q[index])
          hold_q[index] <= '0;
        else if (capture_q[index])
          hold_q[index] <= counter_q[index][47:32];
      end
    end
  end

  // READ
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    case ({4'h0, address_q})
      TOP_JOBS_LO, TOP_COPIES_LO, TOP_DROP_BEATS_LO, TOP_DROP_PKTS_LO:
        selected = counter_q[address_q[2:1]][31:0];
      TOP_JOBS_HI, TOP_COPIES_HI, TOP_DROP_BEATS_HI, TOP_DROP_PKTS_HI:
        selected = {16'd0, hold_q[address_q[2:1]]};
      TOP_CONFIG:
        selected = {8'(TOP_REVISION), 8'd0, 8'(JOB_CREDITS), 8'(LANES)};
      TOP_CREDITS:
        selected = {16'd0, credits_q};
      default:
        selected = '0;
    endcase
  end

  assign read_valid = read_q;
  assign read_data = read_q && mapped_q ? selected : 32'd0;

endmodule
