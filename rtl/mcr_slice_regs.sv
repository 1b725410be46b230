// Register port of the slice: counters, configuration and queue occupancy.
module mcr_slice_regs
  import mcr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_q,

  // REGISTER PORT
  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [7:0]                reg_addr,
  output logic                      reg_rvalid,
  output logic [31:0]               reg_rdata,

  // EVENTS AND STATE OF THE BANKS
  input  logic [BANKS-1:0]          copy_written,
  input  logic [BANKS-1:0]          desc_pulled,
  input  logic [BANKS-1:0]          request_empty,
  input  logic [BANKS-1:0][7:0][5:0] occupancy
);

  // PIN REGISTERS
  logic       access_valid;
  logic       access_write;
  logic [7:0] access_addr;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
  end

  // ACCESS DECODE
  logic read;
  logic write;

  assign read = access_valid & ~access_write;
  assign write = access_valid & access_write;

  // EVENT SUMS
  logic [3:0] copies_amount;
  logic [3:0] pulls_amount;
  logic [3:0] empty_amount;

  always_comb begin
    copies_amount = '0;
    pulls_amount = '0;
    empty_amount = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      copies_amount = copies_amount + {3'd0, copy_written[bank]};
      pulls_amount = pulls_amount + {3'd0, desc_pulled[bank]};
      empty_amount = empty_amount + {3'd0, request_empty[bank]};
    end
  end

  // COUNTERS
  logic [31:0] copies;
  logic [31:0] pulls;
  logic [31:0] empties;
  logic [15:0] copies_high;
  logic [15:0] pulls_high;
  logic [15:0] empties_high;

  mcr_counter48 #(.AMOUNT_WIDTH(4)) u_copies (
    .clk(clk),
    .rst_q(rst_q),
    .amount(copies_amount),
    .clear(write & (access_addr == SLICE_COPIES_LO)),
    .capture(read & (access_addr == SLICE_COPIES_LO)),
    .low_word(copies),
    .high_word(copies_high)
  );

  mcr_counter48 #(.AMOUNT_WIDTH(4)) u_pulls (
    .clk(clk),
    .rst_q(rst_q),
    .amount(pulls_amount),
    .clear(write & (access_addr == SLICE_PULLS_LO)),
    .capture(read & (access_addr == SLICE_PULLS_LO)),
    .low_word(pulls),
    .high_word(pulls_high)
  );

  mcr_counter48 #(.AMOUNT_WIDTH(4)) u_empties (
    .clk(clk),
    .rst_q(rst_q),
    .amount(empty_amount),
    .clear(write & (access_addr == SLICE_EMPTY_LO)),
    .capture(read & (access_addr == SLICE_EMPTY_LO)),
    .low_word(empties),
    .high_word(empties_high)
  );

  // READ SELECT
  logic [31:0] read_value;

  always_comb begin
    if (access_addr[7:6] == SLICE_OCC_BASE[7:6]) begin
      read_value = {26'd0, occupancy[access_addr[2:0]][access_addr[5:3]]};
    end else begin
      case (access_addr)
        SLICE_COPIES_LO: read_value = copies;
        SLICE_COPIES_HI: read_value = {16'd0, copies_high};
        SLICE_PULLS_LO:  read_value = pulls;
        SLICE_PULLS_HI:  read_value = {16'd0, pulls_high};
        SLICE_EMPTY_LO:  read_value = empties;
        SLICE_EMPTY_HI:  read_value = {16'd0, empties_high};
        SLICE_CONFIG:    read_value = {8'(SLICE_REVISION), 8'(EGRESS_LATENCY), 8'(JOB_CREDITS), 8'(LANES)};
        default:         read_value = '0;
      endcase
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (rst_q) begin
      reg_rvalid <= 1'b0;
    end else begin
      reg_rvalid <= read;
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata <= read_value;
  end

endmodule
