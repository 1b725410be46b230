// 48-bit event counter, read as a low word and a captured high part.
module mcr_counter48 #(
  parameter int AMOUNT_WIDTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_q,
  input  logic [AMOUNT_WIDTH-1:0] amount,      // events of one cycle
  input  logic                    clear,
  input  logic                    capture,     // low word read
  output logic [31:0]             low_word,
  output logic [15:0]             high_word    // captured at the last low read
);

  // The amount is registered before the add, so the adder starts from a
  // register and events show in the value two cycles after they arrive.
  logic [AMOUNT_WIDTH-1:0] amount_q;
  logic [47:0]             value;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      amount_q <= '0;
      value <= '0;
      high_word <= '0;
    end else begin
      amount_q <= amount;
      if (clear) begin
        value <= '0;
        high_word <= '0;
      end else begin
        value <= value + 48'(amount_q);
        if (capture) begin
          high_word <= value[47:32];
        end
      end
    end
  end

  assign low_word = value[31:0];

endmodule
