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
  input  logic [31:0]  reg_wdata,          // a write only clears a counter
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

  // JOB PIN REGISTERS
  logic        job_valid_q;
  logic [63:0] job_map_q;
  logic [31:0] job_desc_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      job_valid_q <= 1'b0;
    end else begin
      job_valid_q <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    job_map_q <= job_map;
    job_desc_q <= job_desc;
  end

  // JOB FIFO
  logic        pop;
  logic        head_valid;
  logic        head_zero;
  logic [63:0] head_map;
  logic [31:0] head_desc;

  mcr_job_fifo u_job_fifo (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .push(job_valid_q),
    .push_map(job_map_q),
    .push_desc(job_desc_q),
    .pop(pop),
    .head_valid(head_valid),
    .head_zero(head_zero),
    .head_map(head_map),
    .head_desc(head_desc),
    .credit(job_credit)
  );

  // DISPATCH
  logic [LANES-1:0]       lane_free;
  logic [LANES-1:0]       lane_load;
  logic [LANES-1:0][63:0] lane_bitmap;
  logic [LANES-1:0][63:0] older_map;

  mcr_dispatch u_dispatch (
    .clk(clk),
    .rst_q(rst_q),
    .head_valid(head_valid),
    .head_zero(head_zero),
    .pop(pop),
    .lane_free(lane_free),
    .lane_bitmap(lane_bitmap),
    .lane_load(lane_load),
    .older_map(older_map)
  );

  // PEEL LANES
  logic [63:0]             peel_map;
  logic [2*LANES-1:0]      entry_valid;
  logic [2*LANES-1:0][5:0] entry_port;
  logic [2*LANES-1:0][7:0] entry_bank;
  logic [2*LANES-1:0][7:0] entry_row;
  logic [2*LANES-1:0]      entry_blocked;
  logic [2*LANES-1:0]      entry_granted;
  logic [LANES-1:0][31:0]  slot_desc;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mcr_peel_lane u_lane (
      .clk(clk),
      .rst_q(rst_q),
      .scan_en(scan_en),
      .load(lane_load[lane]),
      .load_map(head_map),
      .load_desc(head_desc),
      .older_map(older_map[lane]),
      .peel_map(peel_map),
      .bitmap(lane_bitmap[lane]),
      .free(lane_free[lane]),
      .entry_valid(entry_valid),
      .entry_port(entry_port),
      .entry_granted(entry_granted),
      .slot_granted(entry_granted[2*lane +: 2]),
      .slot_valid(entry_valid[2*lane +: 2]),
      .slot_port(entry_port[2*lane +: 2]),
      .slot_bank(entry_bank[2*lane +: 2]),
      .slot_row(entry_row[2*lane +: 2]),
      .slot_blocked(entry_blocked[2*lane +: 2]),
      .slot_desc(slot_desc[lane])
    );
  end

  // CROSSBAR
  logic [BANKS-1:0][7:0]                   port_room;
  logic [BANKS-1:0][7:0]                   port_ample;
  logic [BANKS-1:0][BANK_GRANTS-1:0]       stage_room;
  logic [BANKS-1:0][BANK_GRANTS-1:0]       push_valid;
  logic [BANKS-1:0][BANK_GRANTS-1:0][2:0]  push_port;
  logic [BANKS-1:0][BANK_GRANTS-1:0][31:0] push_desc;

  mcr_xbar u_xbar (
    .clk(clk),
    .rst_q(rst_q),
    .entry_valid(entry_valid),
    .entry_port(entry_port),
    .entry_bank(entry_bank),
    .entry_blocked(entry_blocked),
    .slot_desc(slot_desc),
    .entry_granted(entry_granted),
    .stage_room(stage_room),
    .push_valid(push_valid),
    .push_port(push_port),
    .push_desc(push_desc)
  );

  // PEEL MAP
  // Room is kept for a copy when it is peeled, so the crossbar grants
  // without checking it. Any lane may peel an ample port. Another port with
  // room is peeled only while no entry waits for a port of its bank that is
  // not ample, and at most every other cycle, since a copy peeled from the
  // registered map shows in the slot entries a cycle later. Its copy is then
  // the only one in flight for the port.
  logic [BANKS-1:0] tight_waiting;
  logic [BANKS-1:0] tight_allowed;
  logic [BANKS-1:0] tight_allowed_q;

  always_comb begin
    tight_waiting = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < 2 * LANES; entry++) begin
        if (entry_valid[entry] & entry_bank[entry][bank] & |(entry_row[entry] & ~port_ample[bank])) begin
          tight_waiting[bank] = 1'b1;
        end
      end
    end
  end

  assign tight_allowed = ~tight_waiting & ~tight_allowed_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tight_allowed_q <= '0;
      peel_map <= '1;
    end else begin
      tight_allowed_q <= tight_allowed;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int row = 0; row < 8; row++) begin
          peel_map[8 * row + bank] <= port_ample[bank][row] | (port_room[bank][row] & tight_allowed[bank]);
        end
      end
    end
  end

  // QUEUE BANKS
  logic [BANKS-1:0]           copy_written;
  logic [BANKS-1:0]           desc_pulled;
  logic [BANKS-1:0]           request_empty;
  logic [BANKS-1:0][7:0][5:0] occupancy;
  logic [BANKS-1:0][7:0]      bank_nonempty;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mcr_qbank u_bank (
      .clk(clk),
      .rst_q(rst_q),
      .scan_en(scan_en),
      .push_valid(push_valid[bank]),
      .push_port(push_port[bank]),
      .push_desc(push_desc[bank]),
      .port_room(port_room[bank]),
      .port_ample(port_ample[bank]),
      .stage_room(stage_room[bank]),
      .egr_req_valid(egr_req_valid[bank]),
      .egr_req_port(egr_req_port[3*bank +: 3]),
      .egr_desc_valid(egr_desc_valid[bank]),
      .egr_desc(egr_desc[32*bank +: 32]),
      .egr_nonempty(bank_nonempty[bank]),
      .copy_written(copy_written[bank]),
      .desc_pulled(desc_pulled[bank]),
      .request_empty(request_empty[bank]),
      .occupancy(occupancy[bank])
    );

    // Local port p sits in bank p mod 8, row p / 8.
    for (genvar row = 0; row < 8; row++) begin : g_flag
      assign egr_nonempty[8 * row + bank] = bank_nonempty[bank][row];
    end
  end

  // REGISTERS
  mcr_slice_regs u_regs (
    .clk(clk),
    .rst_q(rst_q),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata),
    .copy_written(copy_written),
    .desc_pulled(desc_pulled),
    .request_empty(request_empty),
    .occupancy(occupancy)
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = scan_in;

endmodule
