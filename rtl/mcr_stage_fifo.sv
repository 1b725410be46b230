// Staging FIFO of a queue bank: up to BANK_GRANTS copies in, one out to storage per cycle.
module mcr_stage_fifo
  import mcr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_q,
  input  logic                            scan_en,

  // PUSH
  input  logic [BANK_GRANTS-1:0]          push_valid,     // valid pushes come first
  input  logic [BANK_GRANTS-1:0][2:0]     push_port,
  input  logic [BANK_GRANTS-1:0][31:0]    push_desc,
  output logic [BANK_GRANTS-1:0]          room,           // room for one, for two, ...

  // HEAD, POPPED WHENEVER VALID
  output logic                            head_valid,
  output logic [2:0]                      head_port,
  output logic [31:0]                     head_desc
);

  // The entries form one way per push, written and read in turn, so that
  // each way takes its copy from one push select instead of every entry
  // choosing among the pushes.
  localparam int WAYS = BANK_GRANTS;
  localparam int WAY_DEPTH = STAGE_DEPTH / WAYS;
  localparam int WAY_WIDTH = $clog2(WAYS) > 0 ? $clog2(WAYS) : 1;
  localparam int SLOT_WIDTH = $clog2(WAY_DEPTH) > 0 ? $clog2(WAY_DEPTH) : 1;
  localparam int FILL_WIDTH = $clog2(STAGE_DEPTH + 1);

  // FILL
  logic [FILL_WIDTH-1:0] fill;
  logic [FILL_WIDTH-1:0] fill_kept;
  logic [FILL_WIDTH-1:0] fill_next;
  logic [WAY_WIDTH:0]    pushes;

  // The pushes come late from the crossbar, so they only pick among sums
  // that are formed from the fill alone.
  assign head_valid = |fill;
  assign fill_kept = fill - FILL_WIDTH'(head_valid);

  always_comb begin
    pushes = '0;
    fill_next = fill_kept;
    for (int index = 0; index < BANK_GRANTS; index++) begin
      if (push_valid[index]) begin
        pushes = (WAY_WIDTH + 1)'(index + 1);
        fill_next = fill_kept + FILL_WIDTH'(index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fill <= '0;
      room <= '1;
    end else begin
      fill <= fill_next;
      for (int index = 0; index < BANK_GRANTS; index++) begin
        room[index] <= fill_next <= FILL_WIDTH'(STAGE_DEPTH - index);
      end
    end
  end

  // WAY POINTERS
  logic [WAY_WIDTH-1:0] write_way;
  logic [WAY_WIDTH-1:0] read_way;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_way <= '0;
      read_way <= '0;
    end else begin
      write_way <= WAY_WIDTH'((int'(write_way) + int'(pushes)) % WAYS);
      read_way <= WAY_WIDTH'((int'(read_way) + int'(head_valid)) % WAYS);
    end
  end

  // WAYS
  logic [WAYS-1:0][2:0]  way_port;
  logic [WAYS-1:0][31:0] way_desc;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [WAY_WIDTH-1:0]  offset;
    logic                  take;
    logic                  pop;
    logic [2:0]            next_port;
    logic [31:0]           next_desc;
    logic [SLOT_WIDTH-1:0] write_slot;
    logic [SLOT_WIDTH-1:0] read_slot;

    // push that lands in this way, counted from the first push
    assign offset = WAY_WIDTH'((way + WAYS - int'(write_way)) % WAYS);
    assign take = push_valid[offset];
    assign next_port = push_port[offset];
    assign next_desc = push_desc[offset];
    assign pop = head_valid & (read_way == WAY_WIDTH'(way));

    always_ff @(posedge clk) begin
      if (rst_q) begin
        write_slot <= '0;
        read_slot <= '0;
      end else begin
        if (take) begin
          write_slot <= (write_slot == SLOT_WIDTH'(WAY_DEPTH - 1)) ? '0 : write_slot + 1'b1;
        end
        if (pop) begin
          read_slot <= (read_slot == SLOT_WIDTH'(WAY_DEPTH - 1)) ? '0 : read_slot + 1'b1;
        end
      end
    end

    logic [WAY_DEPTH-1:0][2:0]  entry_port;
    logic [WAY_DEPTH-1:0][31:0] entry_desc;

    for (genvar entry = 0; entry < WAY_DEPTH; entry++) begin : g_entry
      logic entry_clk;

      mcr_icg u_gate (
        .clk(clk),
        .enable(take & (write_slot == SLOT_WIDTH'(entry))),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_port[entry] <= next_port;
        entry_desc[entry] <= next_desc;
      end
    end

    // A way of three entries leaves one slot code unused, which reads entry 0 rather than
    // an unknown value.
    always_comb begin
      way_port[way] = entry_port[0];
      way_desc[way] = entry_desc[0];
      for (int entry = 1; entry < WAY_DEPTH; entry++) begin
        if (read_slot == SLOT_WIDTH'(entry)) begin
          way_port[way] = entry_port[entry];
          way_desc[way] = entry_desc[entry];
        end
      end
    end
  end

  // HEAD SELECT
  assign head_port = way_port[read_way];
  assign head_desc = way_desc[read_way];

endmodule
