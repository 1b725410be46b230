// Response record FIFO and response output register at the west edge.
module mcr_rsp_fifo
  import mcr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_q,
  input  logic         write_valid,
  input  logic         write_long,        // four beats, else one
  input  logic [255:0] write_data,
  output logic         release_record,
  input  logic         rsp_ready,
  output logic         rsp_valid,
  output logic [63:0]  rsp_data
);

  // RECORDS
  logic [255:0] record_q [RSP_DEPTH];
  logic         long_q [RSP_DEPTH];
  logic [1:0]   write_pointer_q;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      record_q[write_pointer_q] <= write_data;
      long_q[write_pointer_q] <= write_long;
    end
  end

  // READ POSITION
  // rsp_ready reaches only the load enable of the output register. Whether
  // that register took a beat is worked out one cycle later from registered
  // copies of rsp_ready, rsp_valid and the offer, and the read position and
  // record count follow one cycle behind.
  logic       ready_q;
  logic       shown_q;
  logic       offered_q;
  logic [1:0] read_record_q;
  logic [1:0] read_beat_q;
  logic [2:0] pending_q;                  // records with beats not yet loaded
  logic       loaded;
  logic       last_beat;
  logic [1:0] record_now;
  logic [1:0] beat_now;
  logic [2:0] pending_now;
  logic       available;

  assign loaded = offered_q & (ready_q | ~shown_q);
  assign last_beat = ~long_q[read_record_q] | read_beat_q == 2'd3;
  assign release_record = loaded & last_beat;

  always_comb begin
    record_now = read_record_q;
    beat_now = read_beat_q;
    if (loaded) begin
      if (last_beat) begin
        record_now = read_record_q + 2'd1;
        beat_now = 2'd0;
      end else begin
        beat_now = read_beat_q + 2'd1;
      end
    end
  end

  assign pending_now = pending_q - {2'b00, release_record};
  assign available = pending_now != 3'd0;

  always_ff @(posedge clk) begin
    ready_q <= rsp_ready;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      shown_q <= 1'b0;
      offered_q <= 1'b0;
      read_record_q <= '0;
      read_beat_q <= '0;
      pending_q <= '0;
      write_pointer_q <= '0;
    end else begin
      shown_q <= rsp_valid;
      offered_q <= available;
      read_record_q <= record_now;
      read_beat_q <= beat_now;
      pending_q <= pending_now + {2'b00, write_valid};
      if (write_valid)
        write_pointer_q <= write_pointer_q + 2'd1;
    end
  end

  // OUTPUT REGISTER
  // The upper half of a one-beat record is already zero when it is written.
  logic        rsp_valid_q;
  logic [63:0] rsp_data_q;
  logic [63:0] beat_data;
  logic        load;

  assign beat_data = record_q[record_now][64 * beat_now +: 64];
  assign load = ~rsp_valid_q | rsp_ready;

  always_ff @(posedge clk) begin
    if (rst_q)
      rsp_valid_q <= 1'b0;
    else if (load)
      rsp_valid_q <= available;
  end

  // Only stored records load the data register, so rsp_data is never
  // unknown after reset.
  always_ff @(posedge clk) begin
    if (rst_q)
      rsp_data_q <= '0;
    else if (load & available)
      rsp_data_q <= beat_data;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data = rsp_data_q;

endmodule
