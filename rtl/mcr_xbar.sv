// Crossbar from the lane slots to the staging FIFOs of the eight banks.
module mcr_xbar
  import mcr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_q,

  // SLOT ENTRIES
  input  logic [2*LANES-1:0]                   entry_valid,
  input  logic [2*LANES-1:0][5:0]              entry_port,
  input  logic [2*LANES-1:0][7:0]              entry_bank,      // one-hot port bits 2:0
  input  logic [2*LANES-1:0]                   entry_blocked,
  input  logic [LANES-1:0][31:0]               slot_desc,
  output logic [2*LANES-1:0]                   entry_granted,

  // BANKS
  input  logic [BANKS-1:0][BANK_GRANTS-1:0]    stage_room,      // room for one, two, ...
  output logic [BANKS-1:0][BANK_GRANTS-1:0]    push_valid,
  output logic [BANKS-1:0][BANK_GRANTS-1:0][2:0]  push_port,
  output logic [BANKS-1:0][BANK_GRANTS-1:0][31:0] push_desc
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
    logic [ENTRIES-1:0] masked_first;
    logic [ENTRIES-1:0] masked_second;
    logic [ENTRIES-1:0] unmasked_first;
    logic [ENTRIES-1:0] unmasked_second;
    logic [ENTRIES-1:0] masked_last;
    logic [ENTRIES-1:0] masked_next_last;
    logic [ENTRIES-1:0] unmasked_last;
    logic [ENTRIES-1:0] unmasked_next_last;
    logic [3:0][ENTRIES-1:0] pick;
    logic [BANK_GRANTS-1:0][ENTRIES-1:0] grant;

    // REQUESTS
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_request
      assign request[entry] = entry_valid[entry] & ~entry_blocked[entry] & entry_bank[entry][bank];
    end

    // ROUND-ROBIN ORDER
    // The order starts after the last first pick and wraps, so it runs
    // through the masked requests and then the unmasked ones. The first two
    // and the last two requesters in that order come from one-hot searches
    // at both ends of each half, which run side by side.
    assign masked = request & priority_mask;
    assign unmasked = request & ~priority_mask;

    mcr_xbar_ends #(.WIDTH(ENTRIES)) u_masked_ends (
      .bits(masked),
      .first(masked_first),
      .second(masked_second),
      .last(masked_last),
      .next_last(masked_next_last)
    );

    mcr_xbar_ends #(.WIDTH(ENTRIES)) u_unmasked_ends (
      .bits(unmasked),
      .first(unmasked_first),
      .second(unmasked_second),
      .last(unmasked_last),
      .next_last(unmasked_next_last)
    );

    logic masked_any;
    logic masked_many;
    logic unmasked_any;
    logic unmasked_many;

    assign masked_any = |masked;
    assign masked_many = |masked_second;
    assign unmasked_any = |unmasked;
    assign unmasked_many = |unmasked_second;

    // Picks in the order they take staging room: first, last, second, next
    // to last. A pick that repeats an earlier one is dropped, so with fewer
    // than four requesters every one is granted once.
    assign pick[0] = masked_any ? masked_first : unmasked_first;
    assign pick[1] = unmasked_any ? unmasked_last : masked_last;
    assign pick[2] = masked_many ? masked_second : (masked_any ? unmasked_first : unmasked_second);
    assign pick[3] = unmasked_many ? unmasked_next_last : (unmasked_any ? masked_last : masked_next_last);

    // STAGING ROOM
    assign grant[0] = stage_room[bank][0] ? pick[0] : '0;
    for (genvar index = 1; index < BANK_GRANTS; index++) begin : g_grant
      logic [ENTRIES-1:0] earlier;

      always_comb begin
        earlier = '0;
        for (int other = 0; other < index; other++) begin
          earlier = earlier | pick[other];
        end
      end

      assign grant[index] = stage_room[bank][index] ? (pick[index] & ~earlier) : '0;
    end

    always_comb begin
      bank_grant[bank] = '0;
      for (int index = 0; index < BANK_GRANTS; index++) begin
        bank_grant[bank] = bank_grant[bank] | grant[index];
      end
    end

    // POINTER
    assign after_pick[0] = 1'b0;

    for (genvar entry = 1; entry < ENTRIES; entry++) begin : g_after
      assign after_pick[entry] = after_pick[entry - 1] | pick[0][entry - 1];
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        priority_mask <= '1;
      end else if (|grant[0]) begin
        priority_mask <= after_pick;
      end
    end

    // COPIES TO THE BANK
    always_comb begin
      push_port[bank] = '0;
      push_desc[bank] = '0;
      for (int index = 0; index < BANK_GRANTS; index++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          push_port[bank][index] = push_port[bank][index] | (grant[index][entry] ? entry_port[entry][5:3] : 3'd0);
          push_desc[bank][index] = push_desc[bank][index] | (grant[index][entry] ? slot_desc[entry / 2] : 32'd0);
        end
        push_valid[bank][index] = |grant[index];
      end
    end
  end

  // GRANTS TO THE LANES
  always_comb begin
    entry_granted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      entry_granted = entry_granted | bank_grant[bank];
    end
  end

endmodule
