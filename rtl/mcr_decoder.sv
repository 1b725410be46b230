// Packet decoder and issue register of the job stream.
module mcr_decoder
  import mcr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_q,

  // SKID FIFO HEAD
  input  logic         head_valid,
  input  logic         head_sop,
  input  logic [63:0]  head_data,
  output logic         pop,

  // ISSUE PERMISSION
  input  logic         credit_ok,
  input  logic         room_ok,
  output logic         job_issue,
  output logic         read_issue,

  // ISSUE REGISTER
  output logic         issue_job_q,
  output logic         issue_table_write_q,
  output logic         issue_table_read_q,
  output logic         issue_reg_write_q,
  output logic         issue_reg_read_q,
  output logic [11:0]  issue_group_q,
  output logic [2:0]   issue_target_q,
  output logic [7:0]   issue_address_q,
  output logic [31:0]  issue_word_q,      // descriptor or register data
  output logic [255:0] write_data_q,
  output logic [2:0]   drop_beats_q,
  output logic [1:0]   drop_packets_q
);

  // DECODE
  logic [3:0] opcode;
  logic       is_job;
  logic       is_table_write;
  logic       is_table_read;
  logic       is_reg_write;
  logic       is_reg_read;
  logic       is_unknown;
  logic       is_void_write;

  assign opcode = head_data[63:60];
  assign is_job = head_sop && opcode == OP_JOB;
  assign is_table_write = head_sop && opcode == OP_TABLE_WRITE;
  assign is_table_read = head_sop && opcode == OP_TABLE_READ;
  assign is_reg_write = head_sop && opcode == OP_REG_WRITE;
  assign is_reg_read = head_sop && opcode == OP_REG_READ;
  assign is_unknown = head_sop && !(is_job || is_table_write || is_table_read || is_reg_write || is_reg_read);

  // A register write to a target that maps nowhere is dropped and counted as
  // an unknown opcode is. It still passes the issue register, where no
  // target decodes it, so it changes no register.
  assign is_void_write = is_reg_write && head_data[58:56] > TARGET_LAST;

  // STALL
  logic is_read;

  assign is_read = is_table_read || is_reg_read;
  assign pop = head_valid && !(is_job && !credit_ok) && !(is_read && !room_ok);
  assign job_issue = pop && is_job;
  assign read_issue = pop && is_read;

  // TABLE WRITE ASSEMBLY
  logic        assembling_q;        // header taken, fewer than four data beats
  logic [1:0]  data_beats_q;
  logic [11:0] write_group_q;
  logic        data_beat;
  logic        last_data_beat;

  // A beat without job_sop never waits, so this skips the issue checks.
  assign data_beat = head_valid && !head_sop && assembling_q;
  assign last_data_beat = data_beat && data_beats_q == 2'd3;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      assembling_q <= 1'b0;
      data_beats_q <= '0;
    end else if (pop) begin
      if (head_sop) begin
        assembling_q <= is_table_write;
        data_beats_q <= '0;
      end else if (assembling_q) begin
        assembling_q <= !last_data_beat;
        data_beats_q <= data_beats_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && is_table_write)
      write_group_q <= head_data[11:0];
  end

  // The table banks take their write data straight from this register. It
  // is cleared by reset, so that initialisation writes zeros, and it holds
  // for two cycles after the last beat, since the next table write's first
  // data beat can come no sooner. Its reset is a local copy, one cycle
  // late, to keep 256 loads off rst_q.
  logic clear_data_q;

  always_ff @(posedge clk) begin
    clear_data_q <= rst_q;
  end

  // One enable per quarter with a constant slice, since not every reader
  // takes a part-select with a variable base on the left of an assignment.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_write_quarter
    always_ff @(posedge clk) begin
      if (clear_data_q)
        write_data_q[64 * quarter +: 64] <= '0;
      else if (data_beat && data_beats_q == 2'(quarter))
        write_data_q[64 * quarter +: 64] <= head_data;
    end
  end

  // DROPS
  logic [2:0] drop_beats;
  logic [1:0] drop_packets;
  logic       cut;

  assign cut = pop && head_sop && assembling_q;

  always_comb begin
    drop_beats = '0;
    drop_packets = '0;
    if (cut) begin
      drop_beats = {1'b0, data_beats_q} + 3'd1;
      drop_packets = 2'd1;
    end
    if (pop && (is_unknown || is_void_write)) begin
      drop_beats = drop_beats + 3'd1;
      drop_packets = drop_packets + 2'd1;
    end
    if (pop && !head_sop && !assembling_q)
      drop_beats = 3'd1;
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (rst_q) begin
      issue_job_q <= 1'b0;
      issue_table_write_q <= 1'b0;
      issue_table_read_q <= 1'b0;
      issue_reg_write_q <= 1'b0;
      issue_reg_read_q <= 1'b0;
      drop_beats_q <= '0;
      drop_packets_q <= '0;
    end else begin
      issue_job_q <= job_issue;
      issue_table_write_q <= last_data_beat;
      issue_table_read_q <= pop && is_table_read;
      issue_reg_write_q <= pop && is_reg_write;
      issue_reg_read_q <= pop && is_reg_read;
      drop_beats_q <= drop_beats;
      drop_packets_q <= drop_packets;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_sop)
      issue_group_q <= write_group_q;
    else if (opcode == OP_JOB)
      issue_group_q <= head_data[43:32];
    else
      issue_group_q <= head_data[11:0];
    issue_target_q <= head_data[58:56];
    issue_address_q <= head_data[55:48];
    issue_word_q <= head_data[31:0];
  end

endmodule
