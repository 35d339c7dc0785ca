module cell_search_lane #(
  parameter int TONE_WIDTH = 7,
  parameter int SUM_WIDTH  = 15,
  parameter int HELD_WIDTH = 12
) (
  input  logic                         clk,
  input  logic signed [TONE_WIDTH-1:0] tone_re,
  input  logic signed [TONE_WIDTH-1:0] tone_im,
  input  logic                         negate,
  input  logic                         enable,
  input  logic                         restart,
  input  logic                         shift,
  input  logic signed [HELD_WIDTH-1:0] chain_in,
  output logic signed [HELD_WIDTH-1:0] chain_out
);

  logic signed [TONE_WIDTH-1:0] flipped_re;
  logic signed [TONE_WIDTH-1:0] flipped_im;
  logic signed [SUM_WIDTH-1:0]  term_re;
  logic signed [SUM_WIDTH-1:0]  term_im;
  logic signed [SUM_WIDTH-1:0]  sum_re;
  logic signed [SUM_WIDTH-1:0]  sum_im;
  logic signed [SUM_WIDTH-1:0]  next_re;
  logic signed [SUM_WIDTH-1:0]  next_im;
  logic signed [HELD_WIDTH-1:0] held_re;
  logic signed [HELD_WIDTH-1:0] held_im;

  // ones' complement here, the carry-in completes the negation
  assign flipped_re = tone_re ^ {TONE_WIDTH{negate}};
  assign flipped_im = tone_im ^ {TONE_WIDTH{negate}};
  assign term_re    = SUM_WIDTH'(flipped_re);
  assign term_im    = SUM_WIDTH'(flipped_im);

  // the clear follows the adder, off its carry path
  assign next_re = (sum_re + term_re + SUM_WIDTH'(negate)) & {SUM_WIDTH{!restart}};
  assign next_im = (sum_im + term_im + SUM_WIDTH'(negate)) & {SUM_WIDTH{!restart}};

  always_ff @(posedge clk) begin
    if (restart || enable) begin
      sum_re <= next_re;
      sum_im <= next_im;
    end
  end

  // finished sums without their low bits, read out serially as re then im
  always_ff @(posedge clk) begin
    if (restart) begin
      held_re <= sum_re[SUM_WIDTH-1:SUM_WIDTH-HELD_WIDTH];
      held_im <= sum_im[SUM_WIDTH-1:SUM_WIDTH-HELD_WIDTH];
    end else if (shift) begin
      held_re <= held_im;
      held_im <= chain_in;
    end
  end

  assign chain_out = held_re;

endmodule
