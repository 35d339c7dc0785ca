module split_accumulator #(
  parameter int WIDTH     = 34,
  parameter int LOW_WIDTH = 17,
  parameter int IN_WIDTH  = 26
) (
  input  logic                       clk,
  input  logic                       clear,
  input  logic                       enable,
  input  logic                       target,
  input  logic                       subtract,
  input  logic signed [IN_WIDTH-1:0] value,
  output logic signed [WIDTH-1:0]    sum_first,
  output logic signed [WIDTH-1:0]    sum_second
);

  // two sums share one adder, split in halves for timing.
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  logic [1:0][LOW_WIDTH-1:0]  low;
  logic [1:0][HIGH_WIDTH-1:0] high;
  logic                       carry;
  logic [HIGH_WIDTH-1:0]      high_operand;
  logic                       high_pending;
  logic                       high_target;
  logic [WIDTH-1:0]           operand;
  logic [LOW_WIDTH:0]         low_sum;

  // subtract by complement
  assign operand = subtract ? ~WIDTH'(value) : WIDTH'(value);
  assign low_sum = {1'b0, low[target]} + {1'b0, operand[LOW_WIDTH-1:0]} + (LOW_WIDTH+1)'(subtract);

  // high half one cycle later
  always_ff @(posedge clk) begin
    if (clear) begin
      low          <= '0;
      high         <= '0;
      carry        <= 1'b0;
      high_operand <= '0;
      high_pending <= 1'b0;
      high_target  <= 1'b0;
    end else begin
      if (enable) begin
        low[target]  <= low_sum[LOW_WIDTH-1:0];
        carry        <= low_sum[LOW_WIDTH];
        high_operand <= operand[WIDTH-1:LOW_WIDTH];
        high_target  <= target;
      end
      high_pending <= enable;
      if (high_pending) begin
        high[high_target] <= high[high_target] + high_operand + HIGH_WIDTH'(carry);
      end
    end
  end

  assign sum_first  = {high[0], low[0]};
  assign sum_second = {high[1], low[1]};

endmodule
