module pipelined_multiplier #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0]    partial_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;
  logic signed [PRODUCT_WIDTH-1:0]      partial_low_wide;
  logic signed [PRODUCT_WIDTH-1:0]      partial_high_wide;

  // two half arrays
  always_ff @(posedge clk) begin
    partial_low  <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    partial_high <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

  // final sum
  assign partial_low_wide  = PRODUCT_WIDTH'(partial_low);
  assign partial_high_wide = PRODUCT_WIDTH'(partial_high) <<< LOW_WIDTH;

  always_ff @(posedge clk) begin
    product[LOW_WIDTH-1:0]             <= partial_low_wide[LOW_WIDTH-1:0];
    product[PRODUCT_WIDTH-1:LOW_WIDTH] <= partial_high_wide[PRODUCT_WIDTH-1:LOW_WIDTH]
                                          + partial_low_wide[PRODUCT_WIDTH-1:LOW_WIDTH];
  end

endmodule
