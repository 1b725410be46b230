// Crossbar from the lane slots to the staging FIFOs of the eight banks.
module mcr_xbar
  import mcr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_q,

  // SLOT ENTRIES
  input  logic [2*LANES-1:0]             entry_valid,
  input  logic [2*LANES-1:0][5:0]        entry_port,
  input  logic [2*LANES-1:0][7:0]        entry_bank,      // one-hot port bits 2:0
  input  logic [2*LANES-1:0][7:0]        entry_row,       // one-hot port bits 5:3
  input  logic [2*LANES-1:0]             entry_blocked,
  input  logic [LANES-1:0][31:0]         slot_desc,
  output logic [2*LANES-1:0]             entry_granted,

  // BANKS
  input  logic [BANKS-1:0][7:0]          port_room,
  input  logic [BANKS-1:0][1:0]          stage_room,
  output logic [BANKS-1:0][1:0]          push_valid,
  output logic [BANKS-1:0][1:0][2:0]     push_port,
  output logic [BANKS-1:0][1:0][31:0]    push_desc
);

  localparam int ENTRIES = 2 * LANES;

  // ARBITERS
  logic [BANKS-1:0][ENTRIES-1:0] bank_grant;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [ENTRIES-1:0] request;
    logic [ENTRIES-1:0] priority_mask;     // entries after the last first pick
    logic [ENTRIES-1:0] after_pick;
    logic [ENTRIES-1:0] masked;
    logic [ENTRIES-1:0] unmasked;
    logic [ENTRIES-1:0] masked_below;
    logic [ENTRIES-1:0] request_below;
    logic [ENTRIES-1:0] unmasked_above;
    logic [ENTRIES-1:0] request_above;
    logic [ENTRIES-1:0] first_pick;
    logic [ENTRIES-1:0] last_pick;
    logic [ENTRIES-1:0] grant_first;
    logic [ENTRIES-1:0] grant_second;

    // REQUESTS
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_request
      assign request[entry] = entry_valid[entry] & ~entry_blocked[entry] & entry_bank[entry][bank] & |(entry_row[entry] & port_room[bank]);
    end

    // FIRST AND LAST IN ROUND-ROBIN ORDER
    // The order starts after the last first pick and wraps. The bank grants
    // the first and the last requester in that order, two one-hot searches
    // from opposite ends that run side by side.
    assign masked = request & priority_mask;
    assign unmasked = request & ~priority_mask;

    assign masked_below[0] = 1'b0;
    assign request_below[0] = 1'b0;
    assign unmasked_above[ENTRIES - 1] = 1'b0;
    assign request_above[ENTRIES - 1] = 1'b0;

    for (genvar entry = 1; entry < ENTRIES; entry++) begin : g_scan
      assign masked_below[entry] = masked_below[entry - 1] | masked[entry - 1];
      assign request_below[entry] = request_below[entry - 1] | request[entry - 1];
      assign unmasked_above[ENTRIES - 1 - entry] = unmasked_above[ENTRIES - entry] | unmasked[ENTRIES - entry];
      assign request_above[ENTRIES - 1 - entry] = request_above[ENTRIES - entry] | request[ENTRIES - entry];
    end

    assign first_pick = (|masked) ? (masked & ~masked_below) : (request & ~request_below);
    assign last_pick = (|unmasked) ? (unmasked & ~unmasked_above) : (request & ~request_above);

    // STAGING ROOM
    // A lone requester is both first and last, and is granted once.
    assign grant_first = stage_room[bank][0] ? first_pick : '0;
    assign grant_second = stage_room[bank][1] ? (last_pick & ~first_pick) : '0;
    assign bank_grant[bank] = grant_first | grant_second;

    // POINTER
    assign after_pick[0] = 1'b0;

    for (genvar entry = 1; entry < ENTRIES; entry++) begin : g_after
      assign after_pick[entry] = after_pick[entry - 1] | first_pick[entry - 1];
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        priority_mask <= '1;
      end else if (|grant_first) begin
        priority_mask <= after_pick;
      end
    end

    // COPIES TO THE BANK
    always_comb begin
      push_port[bank] = '0;
      push_desc[bank] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        push_port[bank][0] = push_port[bank][0] | (grant_first[entry] ? entry_port[entry][5:3] : 3'd0);
        push_port[bank][1] = push_port[bank][1] | (grant_second[entry] ? entry_port[entry][5:3] : 3'd0);
        push_desc[bank][0] = push_desc[bank][0] | (grant_first[entry] ? slot_desc[entry / 2] : 32'd0);
        push_desc[bank][1] = push_desc[bank][1] | (grant_second[entry] ? slot_desc[entry / 2] : 32'd0);
      end
    end

    assign push_valid[bank] = {|grant_second, |grant_first};
  end

  // GRANTS TO THE LANES
  always_comb begin
    entry_granted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      entry_granted = entry_granted | bank_grant[bank];
    end
  end

endmodule
