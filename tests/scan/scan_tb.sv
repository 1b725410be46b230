// Shift testbench for the scan chains of a routed netlist.
`timescale 1ns/1ps

`ifndef SCAN_DUT
  `define SCAN_DUT mcr_slice
`endif

module scan_tb;
  localparam int CHAINS = 8;
  localparam int PADDING = 16;  // cycles each phase runs past the longest chain

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Every other input is left floating, so a chain that shifts here does not
  // depend on the reset or on any functional input.
  `SCAN_DUT dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  real period_ns = 10.0;
  always #(period_ns / 2.0) clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] stream [];

  // PATTERN
  // Random, all zeros, all ones and random again, each phase longer than the
  // longest chain, so every bit of the first three phases leaves the chain.
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void build_stream(int longest, logic [31:0] seed);
    int phase = longest + PADDING;
    logic [31:0] state = seed;
    stream = new[4 * phase];
    foreach (stream[cycle]) begin
      state = xorshift(state);
      case (cycle / phase)
        1: stream[cycle] = '0;
        2: stream[cycle] = '1;
        default: stream[cycle] = state[CHAINS-1:0];
      endcase
    end
  endfunction

  // SHIFT AND CHECK
  // After edge t, scan_out[k] shows the bit driven before edge t - (L - 1),
  // inverted where the chain holds an odd number of inversions.
  initial begin
    automatic int longest = 0;
    automatic int seed = 1;
    void'($value$plusargs("scan_period_ns=%f", period_ns));
    void'($value$plusargs("scan_seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("scan_inverted_%0d=%%d", chain), flag))
        $fatal(1, "no +scan_length_%0d or +scan_inverted_%0d", chain, chain);
      if (length[chain] < 1)
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      inverted[chain] = flag[0];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    build_stream(longest, seed == 0 ? 1 : seed);

    foreach (stream[cycle]) begin
      scan_in = stream[cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = cycle - length[chain] + 1;
        logic expected;
        if (source < 0) continue;
        expected = stream[source][chain] ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5)
            $display("scan mismatch chain %0d cycle %0d expected %b got %b",
                     chain, cycle, expected, scan_out[chain]);
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan chain %0d length %0d inverted %0d checked %0d mismatches %0d",
               chain, length[chain], inverted[chain], checked[chain], mismatches[chain]);
    $display("scan shift done cycles %0d", stream.size());
    foreach (mismatches[chain])
      if (mismatches[chain] != 0) $error("scan chain %0d failed", chain);
    $finish;
  end
endmodule
