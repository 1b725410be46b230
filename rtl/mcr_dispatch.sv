// Job dispatch to the lowest free lane, and the age order of the lanes.
module mcr_dispatch
  import mcr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_q,

  // FIFO HEAD
  input  logic                    head_valid,
  input  logic                    head_zero,
  output logic                    pop,

  // LANES
  input  logic [LANES-1:0]        lane_free,
  input  logic [LANES-1:0][63:0]  lane_bitmap,
  output logic [LANES-1:0]        lane_load,
  output logic [LANES-1:0][63:0]  older_map
);

  // LOWEST FREE LANE
  logic [LANES-1:0] first_free;
  logic             any_free;

  always_comb begin
    first_free = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        first_free = '0;
        first_free[lane] = 1'b1;
      end
    end
  end

  assign any_free = |lane_free;

  // POP
  // A zero quarter is popped and dropped at the head, with no lane.
  assign pop = head_valid & (head_zero | any_free);
  assign lane_load = (head_valid & ~head_zero) ? first_free : '0;

  // AGE MATRIX
  // older_than[a][b] for a < b is stored: lane a is older than lane b.
  logic [LANES-1:0][LANES-1:0] older_than;

  always_ff @(posedge clk) begin
    for (int lane_a = 0; lane_a < LANES; lane_a++) begin
      for (int lane_b = lane_a + 1; lane_b < LANES; lane_b++) begin
        if (rst_q) begin
          older_than[lane_a][lane_b] <= 1'b1;
        end else if (lane_load[lane_b]) begin
          older_than[lane_a][lane_b] <= 1'b1;
        end else if (lane_load[lane_a]) begin
          older_than[lane_a][lane_b] <= 1'b0;
        end
      end
    end
  end

  // OLDER BITMAPS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      older_map[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          older_map[lane] = older_map[lane] | (older_than[other][lane] ? lane_bitmap[other] : 64'd0);
        end else if (other > lane) begin
          older_map[lane] = older_map[lane] | (older_than[lane][other] ? 64'd0 : lane_bitmap[other]);
        end
      end
    end
  end

endmodule
