module cell_search_magnitude #(
  parameter int WIDTH = 12
) (
  input  logic                     clk,
  input  logic signed [WIDTH-1:0]  value,
  output logic [2*WIDTH-2:0]       square
);

  localparam int LOW_WIDTH  = WIDTH / 2 + 1;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  logic signed [HIGH_WIDTH-1:0]         high;
  logic        [LOW_WIDTH-1:0]          low;
  logic        [2*HIGH_WIDTH-2:0]       high_high;
  logic signed [HIGH_WIDTH+LOW_WIDTH:0] high_low;
  logic        [2*LOW_WIDTH-1:0]        low_low;
  logic signed [2*WIDTH-1:0]            total;

  // value = high * 2**LOW_WIDTH + low, low unsigned
  assign high = value[WIDTH-1:LOW_WIDTH];
  assign low  = value[LOW_WIDTH-1:0];

  always_ff @(posedge clk) begin
    high_high <= (2*HIGH_WIDTH-1)'(high * high);
    high_low  <= high * $signed({1'b0, low});
    low_low   <= low * low;
  end

  assign total = ((2*WIDTH)'(high_high) <<< (2*LOW_WIDTH))
               + ((2*WIDTH)'(high_low) <<< (LOW_WIDTH + 1))
               + (2*WIDTH)'(low_low);

  always_ff @(posedge clk) begin
    square <= total[2*WIDTH-2:0];
  end

endmodule
