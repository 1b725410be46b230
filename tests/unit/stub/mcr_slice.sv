// Stand-in slice for the top's unit bench: credit-based job FIFO and register port only.
module mcr_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_valid,
  input  logic [63:0]  job_map,
  input  logic [31:0]  job_desc,
  output logic         job_credit,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [31:0]  reg_rdata,
  input  logic [7:0]   egr_req_valid,
  input  logic [23:0]  egr_req_port,
  output logic [7:0]   egr_desc_valid,
  output logic [255:0] egr_desc,
  output logic [63:0]  egr_nonempty,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int DEPTH = 12;

  logic       rst_q;
  int         fill;
  int         drain_percent = 60;
  logic [1:0] rvalid_pipe;
  logic [7:0] raddr_pipe [2];

  // JOB FIFO
  always_ff @(posedge clk) begin
    rst_q <= !rst_n;
    if (rst_q) begin
      fill <= 0;
      job_credit <= 1'b0;
    end else begin
      automatic bit drain = fill > 0 && ($urandom % 100) < drain_percent;
      if (job_valid && fill == DEPTH && !drain)
        $error("slice FIFO overflow");
      fill <= fill + int'(job_valid) - int'(drain);
      job_credit <= drain;
    end
  end

  // REGISTER PORT
  always_ff @(posedge clk) begin
    if (rst_q)
      rvalid_pipe <= '0;
    else
      rvalid_pipe <= {rvalid_pipe[0], reg_valid && !reg_write};
    raddr_pipe[0] <= reg_addr;
    raddr_pipe[1] <= raddr_pipe[0];
  end

  assign reg_rvalid = rvalid_pipe[1];
  assign reg_rdata = {24'hc0ffee, raddr_pipe[1]};

  // EGRESS AND SCAN
  assign egr_desc_valid = '0;
  assign egr_desc = '0;
  assign egr_nonempty = '0;
  assign scan_out = scan_in;

  logic unused;
  assign unused = ^{job_map, job_desc, reg_wdata, egr_req_valid, egr_req_port, scan_en};

endmodule
