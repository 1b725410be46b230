// Job stream input register and skid FIFO at the west edge.
module mcr_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_q,
  input  logic        init_busy,
  input  logic        job_valid,
  input  logic        job_sop,
  input  logic [63:0] job_data,
  output logic        job_ready,
  output logic        head_valid,
  output logic        head_sop,
  output logic [63:0] head_data,
  input  logic        pop
);

  localparam int DEPTH = 4;

  // INPUT REGISTER
  logic        valid_in_q;
  logic        sop_in_q;
  logic [63:0] data_in_q;
  logic        job_ready_q;
  logic        ready_seen_q;    // job_ready in the cycle of the beat in data_in_q

  always_ff @(posedge clk) begin
    valid_in_q <= job_valid;
    sop_in_q <= job_sop;
    data_in_q <= job_data;
    ready_seen_q <= job_ready_q;
  end

  // SKID FIFO
  logic        push;
  logic        sop_q [DEPTH];
  logic [63:0] data_q [DEPTH];
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;

  assign push = valid_in_q & ready_seen_q;

  always_ff @(posedge clk) begin
    if (push) begin
      sop_q[write_pointer_q] <= sop_in_q;
      data_q[write_pointer_q] <= data_in_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push)
        write_pointer_q <= write_pointer_q + 2'd1;
      if (pop)
        read_pointer_q <= read_pointer_q + 2'd1;
      count_q <= count_q + {2'b00, push} - {2'b00, pop};
    end
  end

  assign head_valid = count_q != 3'd0;
  assign head_sop = sop_q[read_pointer_q];
  assign head_data = data_q[read_pointer_q];

  // READY
  // Room is counted for the beat in the input register and for one more in
  // the current cycle, and a pop is not counted, so that job_ready depends
  // on registers alone. The FIFO still takes a beat every cycle while the
  // decoder pops every cycle.
  logic       ready_enable_q;
  logic [2:0] committed;

  always_ff @(posedge clk) begin
    ready_enable_q <= ~(rst_q | init_busy);
  end

  assign committed = count_q + {2'b00, push} + {2'b00, job_ready_q};

  // rst_n enters here directly, so that job_ready is low in the first cycle
  // of reset.
  always_ff @(posedge clk) begin
    job_ready_q <= rst_n & ~rst_q & ready_enable_q & (committed < 3'(DEPTH));
  end

  assign job_ready = job_ready_q;

endmodule
