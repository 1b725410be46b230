// Staging FIFO of a queue bank: up to two copies in, one out to storage per cycle.
module mcr_stage_fifo
  import mcr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_q,
  input  logic             scan_en,

  // PUSH
  input  logic [1:0]       push_valid,     // second only with first
  input  logic [1:0][2:0]  push_port,
  input  logic [1:0][31:0] push_desc,
  output logic [1:0]       room,           // room for one, for two

  // HEAD, POPPED WHENEVER VALID
  output logic             head_valid,
  output logic [2:0]       head_port,
  output logic [31:0]      head_desc
);

  localparam int INDEX_WIDTH = $clog2(STAGE_DEPTH);

  // POINTERS
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   fill;
  logic [INDEX_WIDTH:0]   fill_kept;
  logic [INDEX_WIDTH:0]   fill_next;

  // The pushes come late from the crossbar, so they only pick among sums
  // that are formed from the fill alone.
  assign head_valid = |fill;
  assign fill_kept = fill - {{INDEX_WIDTH{1'b0}}, head_valid};
  assign fill_next = push_valid[1] ? fill_kept + 2'd2 : (push_valid[0] ? fill_kept + 1'b1 : fill_kept);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
      room <= 2'b11;
    end else begin
      write_index <= write_index + INDEX_WIDTH'(push_valid[0]) + INDEX_WIDTH'(push_valid[1]);
      read_index <= read_index + INDEX_WIDTH'(head_valid);
      fill <= fill_next;
      room[0] <= fill_next < (INDEX_WIDTH + 1)'(STAGE_DEPTH);
      room[1] <= fill_next < (INDEX_WIDTH + 1)'(STAGE_DEPTH - 1);
    end
  end

  // ENTRIES
  logic [STAGE_DEPTH-1:0][2:0]  entry_port;
  logic [STAGE_DEPTH-1:0][31:0] entry_desc;

  for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_entry
    logic        take_first;
    logic        take_second;
    logic        entry_clk;
    logic [2:0]  stored_port;
    logic [31:0] stored_desc;

    assign take_first = push_valid[0] & (write_index == INDEX_WIDTH'(entry));
    assign take_second = push_valid[1] & (write_index + 1'b1 == INDEX_WIDTH'(entry));

    mcr_icg u_gate (
      .clk(clk),
      .enable(take_first | take_second),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_port <= take_first ? push_port[0] : push_port[1];
      stored_desc <= take_first ? push_desc[0] : push_desc[1];
    end

    assign entry_port[entry] = stored_port;
    assign entry_desc[entry] = stored_desc;
  end

  // HEAD SELECT
  assign head_port = entry_port[read_index];
  assign head_desc = entry_desc[read_index];

endmodule
