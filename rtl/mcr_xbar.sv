// Crossbar from the lane slots to the staging FIFOs of the eight banks.
module mcr_xbar
  import mcr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_q,

  // SLOT ENTRIES
  input  logic [2*LANES-1:0]             entry_valid,
  input  logic [2*LANES-1:0][5:0]        entry_port,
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
  localparam int SPAN = 2 * ENTRIES;
  localparam int LEVELS = $clog2(SPAN);

  // READY ENTRIES
  logic [ENTRIES-1:0] ready;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_ready
    assign ready[entry] = entry_valid[entry] & ~entry_blocked[entry] & port_room[entry_port[entry][2:0]][entry_port[entry][5:3]];
  end

  // ARBITERS
  logic [BANKS-1:0][ENTRIES-1:0] bank_grant;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [ENTRIES-1:0] request;
    logic [ENTRIES-1:0] priority_mask;     // entries after the last grant
    logic [SPAN-1:0]    candidates;
    logic [SPAN-1:0]    below_one [0:LEVELS];
    logic [SPAN-1:0]    below_two [0:LEVELS];
    logic [SPAN-1:0]    first_at;
    logic [SPAN-1:0]    second_at;
    logic [ENTRIES-1:0] first_pick;
    logic [ENTRIES-1:0] second_pick;
    logic [ENTRIES-1:0] grant_first;
    logic [ENTRIES-1:0] grant_second;
    logic [ENTRIES-1:0] last_grant;
    logic [ENTRIES-1:0] after_last;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_request
      assign request[entry] = ready[entry] & (entry_port[entry][2:0] == 3'(bank));
    end

    // Round robin over the request vector taken twice, the entries after
    // the last grant first; a lone request then shows up twice and is
    // granted once.
    assign candidates = {request, request & priority_mask};

    assign below_one[0] = {candidates[SPAN-2:0], 1'b0};
    assign below_two[0] = '0;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int DISTANCE = 1 << level;
      for (genvar position = 0; position < SPAN; position++) begin : g_position
        if (position >= DISTANCE) begin : g_merge
          assign below_one[level + 1][position] = below_one[level][position] | below_one[level][position - DISTANCE];
          assign below_two[level + 1][position] = below_two[level][position] | below_two[level][position - DISTANCE] | (below_one[level][position] & below_one[level][position - DISTANCE]);
        end else begin : g_pass
          assign below_one[level + 1][position] = below_one[level][position];
          assign below_two[level + 1][position] = below_two[level][position];
        end
      end
    end

    assign first_at = candidates & ~below_one[LEVELS];
    assign second_at = candidates & below_one[LEVELS] & ~below_two[LEVELS];
    assign first_pick = first_at[ENTRIES-1:0] | first_at[SPAN-1:ENTRIES];
    assign second_pick = (second_at[ENTRIES-1:0] | second_at[SPAN-1:ENTRIES]) & ~first_pick;

    // STAGING ROOM
    assign grant_first = stage_room[bank][0] ? first_pick : '0;
    assign grant_second = stage_room[bank][1] ? second_pick : '0;
    assign bank_grant[bank] = grant_first | grant_second;

    // POINTER
    assign last_grant = (|grant_second) ? grant_second : grant_first;

    always_comb begin
      after_last = '0;
      for (int entry = 1; entry < ENTRIES; entry++) begin
        after_last[entry] = after_last[entry - 1] | last_grant[entry - 1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        priority_mask <= '1;
      end else if (|grant_first) begin
        priority_mask <= after_last;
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
