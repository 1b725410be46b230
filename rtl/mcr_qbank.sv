// One queue bank: staging, queue state of eight ports, storage and egress read.
module mcr_qbank
  import mcr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_q,
  input  logic             scan_en,

  // COPIES FROM THE CROSSBAR
  input  logic [BANK_GRANTS-1:0]       push_valid,
  input  logic [BANK_GRANTS-1:0][2:0]  push_port,
  input  logic [BANK_GRANTS-1:0][31:0] push_desc,
  output logic [7:0]       port_room,          // reserved below queue depth
  output logic [7:0]       port_ample,         // room for a copy in every slot entry
  output logic [BANK_GRANTS-1:0]       stage_room,         // room for one, for two, ...

  // EGRESS LANE
  input  logic             egr_req_valid,
  input  logic [2:0]       egr_req_port,
  output logic             egr_desc_valid,
  output logic [31:0]      egr_desc,
  output logic [7:0]       egr_nonempty,

  // STATISTICS
  output logic             copy_written,
  output logic             desc_pulled,
  output logic             request_empty,
  output logic [7:0][5:0]  occupancy
);

  // STAGING
  logic        stage_valid;
  logic [2:0]  stage_port;
  logic [31:0] stage_desc;

  mcr_stage_fifo u_stage (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_port(push_port),
    .push_desc(push_desc),
    .room(stage_room),
    .head_valid(stage_valid),
    .head_port(stage_port),
    .head_desc(stage_desc)
  );

  // QUEUE STATE
  logic [7:0][4:0] head;
  logic [7:0][4:0] tail;
  logic [7:0][5:0] count;
  logic [7:0][5:0] reserved;

  // WRITE STAGE
  logic        write_valid;
  logic [2:0]  write_port;
  logic [6:0]  write_row;
  logic        write_half;
  logic [31:0] write_desc;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_port <= stage_port;
    write_row <= {stage_port, tail[stage_port][4:1]};
    write_half <= tail[stage_port][0];
    write_desc <= stage_desc;
  end

  assign copy_written = write_valid;

  // EGRESS REQUEST
  logic        request_valid;
  logic [2:0]  request_port;
  logic        hit;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= egr_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_port <= egr_req_port;
  end

  // The flag register equals count != 0 in this cycle, so it serves as the
  // empty check without a compare on the count.
  assign hit = request_valid & egr_nonempty[request_port];

  // STORAGE
  logic [63:0] read_data;

  mcr_qbank_mem u_mem (
    .clk(clk),
    .write_enable(write_valid),
    .write_row(write_row),
    .write_mask(write_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}}),
    .write_data({write_desc, write_desc}),
    .read_enable(hit),
    .read_row({request_port, head[request_port][4:1]}),
    .read_data(read_data)
  );

  // READ STAGE
  logic read_valid;
  logic read_half;
  logic miss;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_valid <= 1'b0;
      miss <= 1'b0;
    end else begin
      read_valid <= hit;
      miss <= request_valid & ~hit;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= head[request_port][0];
  end

  assign desc_pulled = read_valid;
  assign request_empty = miss;

  // DESCRIPTOR OUT
  always_ff @(posedge clk) begin
    if (rst_q) begin
      egr_desc_valid <= 1'b0;
    end else begin
      egr_desc_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    egr_desc <= read_valid ? (read_half ? read_data[63:32] : read_data[31:0]) : 32'd0;
  end

  // PORT UPDATE
  // A port is ample while every slot entry of the slice could still take a
  // copy of it, so that any lane may peel it.
  localparam int AMPLE_LIMIT = QUEUE_DEPTH - 2 * LANES;

  // The crossbar never grants one port twice in a cycle, so each port
  // reserves at most one entry per cycle. The grant comes late, so both
  // outcomes of the reserved count are formed ahead and the grant picks one.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      logic reserve;
      logic advance;
      logic written;
      logic pulled;
      logic [5:0] count_next;
      logic [5:0] kept;
      logic [5:0] kept_plus_one;

      reserve = 1'b0;
      for (int index = 0; index < BANK_GRANTS; index++) begin
        reserve = reserve | (push_valid[index] & (push_port[index] == 3'(port)));
      end
      advance = stage_valid & (stage_port == 3'(port));
      written = write_valid & (write_port == 3'(port));
      pulled = hit & (request_port == 3'(port));
      count_next = count[port] + {5'd0, written} - {5'd0, pulled};
      kept = reserved[port] - {5'd0, pulled};
      kept_plus_one = reserved[port] + {5'd0, ~pulled};

      if (rst_q) begin
        head[port] <= '0;
        tail[port] <= '0;
        count[port] <= '0;
        reserved[port] <= '0;
        port_room[port] <= 1'b1;
        port_ample[port] <= 1'b1;
        egr_nonempty[port] <= 1'b0;
      end else begin
        head[port] <= head[port] + {4'd0, pulled};
        tail[port] <= tail[port] + {4'd0, advance};
        count[port] <= count_next;
        reserved[port] <= reserve ? kept_plus_one : kept;
        port_room[port] <= reserve ? (kept_plus_one < 6'(QUEUE_DEPTH)) : (kept < 6'(QUEUE_DEPTH));
        port_ample[port] <= reserve ? (kept_plus_one <= 6'(AMPLE_LIMIT)) : (kept <= 6'(AMPLE_LIMIT));
        egr_nonempty[port] <= count_next != 6'd0;
      end
    end
  end

  assign occupancy = count;

endmodule
