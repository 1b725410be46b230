// Job FIFO of the slice, with one credit returned for every entry popped.
module mcr_job_fifo
  import mcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_q,
  input  logic        scan_en,

  // PUSH
  input  logic        push,
  input  logic [63:0] push_map,
  input  logic [31:0] push_desc,

  // HEAD
  input  logic        pop,
  output logic        head_valid,
  output logic        head_zero,            // quarter with no port
  output logic [63:0] head_map,
  output logic [31:0] head_desc,

  // CREDIT
  output logic        credit
);

  localparam int FILL_WIDTH = $clog2(JOB_CREDITS + 1);

  // POINTERS
  // One-hot rings, so the head select is a plain AND-OR.
  logic [JOB_CREDITS-1:0] write_select;
  logic [JOB_CREDITS-1:0] read_select;
  logic [FILL_WIDTH-1:0]  fill;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_select <= JOB_CREDITS'(1);
      read_select <= JOB_CREDITS'(1);
      fill <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[JOB_CREDITS-2:0], write_select[JOB_CREDITS-1]};
      end
      if (pop) begin
        read_select <= {read_select[JOB_CREDITS-2:0], read_select[JOB_CREDITS-1]};
      end
      fill <= fill + FILL_WIDTH'(push) - FILL_WIDTH'(pop);
      credit <= pop;
    end
  end

  assign head_valid = |fill;

  // ENTRIES
  logic [JOB_CREDITS-1:0][63:0] entry_map;
  logic [JOB_CREDITS-1:0][31:0] entry_desc;
  logic [JOB_CREDITS-1:0]       entry_zero;

  for (genvar entry = 0; entry < JOB_CREDITS; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored_map;
    logic [31:0] stored_desc;
    logic        stored_zero;

    mcr_icg u_gate (
      .clk(clk),
      .enable(push & write_select[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_map <= push_map;
      stored_desc <= push_desc;
      stored_zero <= ~|push_map;
    end

    assign entry_map[entry] = stored_map;
    assign entry_desc[entry] = stored_desc;
    assign entry_zero[entry] = stored_zero;
  end

  // HEAD SELECT
  always_comb begin
    head_map = '0;
    head_desc = '0;
    head_zero = 1'b0;
    for (int entry = 0; entry < JOB_CREDITS; entry++) begin
      head_map = head_map | (read_select[entry] ? entry_map[entry] : 64'd0);
      head_desc = head_desc | (read_select[entry] ? entry_desc[entry] : 32'd0);
      head_zero = head_zero | (read_select[entry] & entry_zero[entry]);
    end
  end

endmodule
