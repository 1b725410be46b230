// Slice job credits and response reservations that gate the issue of jobs and reads.
module mcr_issue
  import mcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_q,
  input  logic [3:0]  slice_job_credit,
  input  logic        job_issue,
  input  logic        read_issue,
  input  logic        response_release,
  output logic        credit_ok,
  output logic        room_ok,
  output logic [15:0] credits           // 4 bits per slice
);

  // CREDIT PULSES
  // Registered beside each slice. The reset covers a pulse still in flight
  // from a slice that entered reset after the top.
  logic [3:0] credit_pulse_q;

  always_ff @(posedge clk) begin
    if (rst_q)
      credit_pulse_q <= '0;
    else
      credit_pulse_q <= slice_job_credit;
  end

  // CREDIT COUNTERS
  logic [3:0] credit_q [4];

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (rst_q)
        credit_q[slice] <= 4'(JOB_CREDITS);
      else
        credit_q[slice] <= credit_q[slice] - {3'b000, job_issue} + {3'b000, credit_pulse_q[slice]};
    end
  end

  always_comb begin
    credit_ok = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      credit_ok &= credit_q[slice] != 4'd0;
      credits[4 * slice +: 4] = credit_q[slice];
    end
  end

  // RESPONSE RESERVATIONS
  // Records held in the response FIFO plus reads in flight towards it.
  logic [2:0] reserved_q;

  always_ff @(posedge clk) begin
    if (rst_q)
      reserved_q <= '0;
    else
      reserved_q <= reserved_q + {2'b00, read_issue} - {2'b00, response_release};
  end

  assign room_ok = reserved_q != 3'(RSP_DEPTH);

endmodule
