// Peel lane: a job's bitmap, peeled two copies a cycle into a two-entry slot.
module mcr_peel_lane
  import mcr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_q,
  input  logic                          scan_en,

  // JOB LOAD
  input  logic                          load,
  input  logic [63:0]                   load_map,
  input  logic [31:0]                   load_desc,
  input  logic [63:0]                   older_map,      // bitmaps of older lanes
  input  logic [63:0]                   peel_map,       // ports whose copy is sure of room
  output logic [63:0]                   bitmap,
  output logic                          free,           // may take a job in this cycle

  // SLOT ENTRIES OF EVERY LANE
  input  logic [2*LANES-1:0]            entry_valid,
  input  logic [2*LANES-1:0][5:0]       entry_port,
  input  logic [2*LANES-1:0]            entry_granted,

  // OWN SLOT
  input  logic [1:0]                    slot_granted,
  output logic [1:0]                    slot_valid,
  output logic [1:0][5:0]               slot_port,
  output logic [1:0][7:0]               slot_bank,      // one-hot copies of the port
  output logic [1:0][7:0]               slot_row,
  output logic [1:0]                    slot_blocked,
  output logic [31:0]                   slot_desc
);

  // FIND
  // A port is held back while an older lane's bitmap holds it, which keeps
  // the copies of a port in job order, and while its copy would find no
  // room. A full port thus stays in the bitmap, where it holds back only the
  // later jobs that include it, and the lane peels the rest of its job.
  logic [63:0] held_map;
  logic [63:0] eligible;
  logic [63:0] first_hot;
  logic [63:0] second_hot;
  logic [5:0]  first_index;
  logic [5:0]  second_index;
  logic        first_found;
  logic        second_found;

  assign held_map = older_map | ~peel_map;
  assign eligible = bitmap & ~held_map;

  mcr_lot u_lot (
    .bits(eligible),
    .first_hot(first_hot),
    .second_hot(second_hot),
    .first_index(first_index),
    .second_index(second_index),
    .first_found(first_found),
    .second_found(second_found)
  );

  // PEEL ENABLE
  logic peel;

  assign peel = &(~slot_valid | slot_granted);

  // BITMAP
  always_ff @(posedge clk) begin
    if (rst_q) begin
      bitmap <= '0;
    end else if (load) begin
      bitmap <= load_map;
    end else if (peel) begin
      bitmap <= bitmap & ~(first_hot | second_hot);
    end
  end

  // DRAIN CHECK
  // The free flag must not wait for the find, so it is taken from the
  // bitmap itself: at most two bits and none held back.
  logic [63:0] count_one [0:6];
  logic [63:0] count_two [0:6];
  logic [63:0] count_three [0:6];
  logic        held_back;
  logic        drain_all;

  assign count_one[0] = bitmap;
  assign count_two[0] = '0;
  assign count_three[0] = '0;

  for (genvar level = 0; level < 6; level++) begin : g_count
    localparam int NODES = 64 >> (level + 1);
    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic one_left;
      logic one_right;
      logic two_left;
      logic two_right;
      logic three_left;
      logic three_right;

      assign one_left = count_one[level][2 * node + 1];
      assign one_right = count_one[level][2 * node];
      assign two_left = count_two[level][2 * node + 1];
      assign two_right = count_two[level][2 * node];
      assign three_left = count_three[level][2 * node + 1];
      assign three_right = count_three[level][2 * node];
      assign count_one[level + 1][node] = one_left | one_right;
      assign count_two[level + 1][node] = two_left | two_right | (one_left & one_right);
      assign count_three[level + 1][node] = three_left | three_right | (two_left & one_right) | (one_left & two_right);
    end
    assign count_one[level + 1][63:NODES] = '0;
    assign count_two[level + 1][63:NODES] = '0;
    assign count_three[level + 1][63:NODES] = '0;
  end

  assign held_back = |(bitmap & held_map);
  assign drain_all = ~held_back & ~count_three[6][0];

  // FREE
  // Every copy is peeled with its room kept, so the slot drains without an
  // egress pull, and the lane takes its next job as its bitmap drains.
  assign free = ~count_one[6][0] | (peel & drain_all);

  // JOB DESCRIPTOR
  logic descriptor_clk;
  logic [31:0] descriptor;

  mcr_icg u_descriptor_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor <= load_desc;
  end

  // SLOT
  logic slot_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      slot_valid <= '0;
    end else if (peel) begin
      slot_valid <= {second_found, first_found};
    end else begin
      slot_valid <= slot_valid & ~slot_granted;
    end
  end

  mcr_icg u_slot_gate (
    .clk(clk),
    .enable(peel & first_found),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  // The crossbar requests from one-hot copies of the port, which come
  // straight from the find and spare the decode on the grant path.
  logic [1:0][7:0] bank_hot;
  logic [1:0][7:0] row_hot;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      bank_hot[0][index] = 1'b0;
      bank_hot[1][index] = 1'b0;
      row_hot[0][index] = 1'b0;
      row_hot[1][index] = 1'b0;
      for (int other = 0; other < 8; other++) begin
        bank_hot[0][index] = bank_hot[0][index] | first_hot[8 * other + index];
        bank_hot[1][index] = bank_hot[1][index] | second_hot[8 * other + index];
        row_hot[0][index] = row_hot[0][index] | first_hot[8 * index + other];
        row_hot[1][index] = row_hot[1][index] | second_hot[8 * index + other];
      end
    end
  end

  always_ff @(posedge slot_clk) begin
    slot_port[0] <= first_index;
    slot_port[1] <= second_index;
    slot_bank <= bank_hot;
    slot_row <= row_hot;
    slot_desc <= descriptor;
  end

  // ORDER DEPENDENCIES
  // A new entry waits for every other entry that holds its port and is not
  // granted in this cycle, so the copies of a port reach its bank in job
  // order whatever the crossbar grants.
  logic [1:0][2*LANES-1:0] depends;
  logic [1:0][2*LANES-1:0] depends_next;
  logic [1:0][2*LANES-1:0] same_port;

  for (genvar entry = 0; entry < 2 * LANES; entry++) begin : g_match
    logic waiting;

    assign waiting = entry_valid[entry] & ~entry_granted[entry];
    assign same_port[0][entry] = waiting & first_hot[entry_port[entry]];
    assign same_port[1][entry] = waiting & second_hot[entry_port[entry]];
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (peel) begin
        depends_next[slot] = same_port[slot];
      end else begin
        depends_next[slot] = depends[slot] & ~entry_granted;
      end
    end
  end

  always_ff @(posedge clk) begin
    depends <= depends_next;
    slot_blocked[0] <= |depends_next[0];
    slot_blocked[1] <= |depends_next[1];
  end

endmodule
