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

  localparam int INDEX_WIDTH = $clog2(JOB_CREDITS);

  // POINTERS
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   fill;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_WIDTH'(JOB_CREDITS - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_WIDTH'(JOB_CREDITS - 1)) ? '0 : read_index + 1'b1;
      end
      fill <= fill + {{INDEX_WIDTH{1'b0}}, push} - {{INDEX_WIDTH{1'b0}}, pop};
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
      .enable(push & (write_index == INDEX_WIDTH'(entry))),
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
  assign head_map = entry_map[read_index];
  assign head_desc = entry_desc[read_index];
  assign head_zero = entry_zero[read_index];

endmodule
