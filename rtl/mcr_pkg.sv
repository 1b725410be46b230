// Shared sizes, opcodes and register map of the multicast replicator.
package mcr_pkg;

  // SIZING
  localparam int LANES = 6;               // peel lanes per slice, 2 to 6
  localparam int JOB_CREDITS = 12;        // slice job FIFO entries
  localparam int STAGE_DEPTH = LANES < 4 ? 8 : 6;   // write staging entries per bank
  localparam int BANK_GRANTS = LANES < 4 ? 4 : 2;   // crossbar grants per bank and cycle
  localparam int BANKS = 8;               // queue banks per slice
  localparam int SLICE_PORTS = 64;
  localparam int QUEUE_DEPTH = 32;        // descriptors per port
  localparam int SLICES = 4;
  localparam int GROUPS = 4096;
  localparam int TABLE_BANKS = 16;
  localparam int EGRESS_LATENCY = 3;      // request to descriptor, cycles
  localparam int RSP_DEPTH = 4;           // response records

  // LAYOUT REVISIONS
  // CONFIG bits 31:24 of each level. A release made in metal alone raises
  // its level's value by one; a release from a new layout starts again at 0.
  localparam int TOP_REVISION = 0;
  localparam int SLICE_REVISION = 0;

  // PACKET OPCODES
  localparam logic [3:0] OP_JOB = 4'h1;
  localparam logic [3:0] OP_TABLE_WRITE = 4'h2;
  localparam logic [3:0] OP_TABLE_READ = 4'h3;
  localparam logic [3:0] OP_REG_WRITE = 4'h4;
  localparam logic [3:0] OP_REG_READ = 4'h5;

  // REGISTER TARGETS
  localparam logic [2:0] TARGET_TOP = 3'd0;   // slice s is target s + 1
  localparam logic [2:0] TARGET_LAST = 3'd4;  // targets above it map nowhere

  // TOP REGISTERS
  localparam logic [7:0] TOP_JOBS_LO = 8'h00;
  localparam logic [7:0] TOP_JOBS_HI = 8'h01;
  localparam logic [7:0] TOP_COPIES_LO = 8'h02;
  localparam logic [7:0] TOP_COPIES_HI = 8'h03;
  localparam logic [7:0] TOP_DROP_BEATS_LO = 8'h04;
  localparam logic [7:0] TOP_DROP_BEATS_HI = 8'h05;
  localparam logic [7:0] TOP_DROP_PKTS_LO = 8'h06;
  localparam logic [7:0] TOP_DROP_PKTS_HI = 8'h07;
  localparam logic [7:0] TOP_CONFIG = 8'h08;
  localparam logic [7:0] TOP_CREDITS = 8'h09;

  // SLICE REGISTERS
  localparam logic [7:0] SLICE_COPIES_LO = 8'h00;
  localparam logic [7:0] SLICE_COPIES_HI = 8'h01;
  localparam logic [7:0] SLICE_PULLS_LO = 8'h02;
  localparam logic [7:0] SLICE_PULLS_HI = 8'h03;
  localparam logic [7:0] SLICE_EMPTY_LO = 8'h04;
  localparam logic [7:0] SLICE_EMPTY_HI = 8'h05;
  localparam logic [7:0] SLICE_CONFIG = 8'h08;
  localparam logic [7:0] SLICE_OCC_BASE = 8'h40;   // 0x40 + local port

endpackage
