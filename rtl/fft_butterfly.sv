module fft_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               radix2,
  input  logic               in_valid,
  input  logic               in_last,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic               out_valid,
  output logic [15:0]        out_i,
  output logic [15:0]        out_q
);

  logic signed [17:0] held_re [3];
  logic signed [17:0] held_im [3];
  logic signed [17:0] first_re;
  logic signed [17:0] first_im;
  logic signed [17:0] second_re;
  logic signed [17:0] second_im;
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic signed [18:0] difference_re;
  logic signed [18:0] difference_im;
  logic signed [18:0] odd_sum_re;
  logic signed [18:0] odd_sum_im;
  logic signed [18:0] odd_difference_re;
  logic signed [18:0] odd_difference_im;
  logic [1:0]         output_index;
  logic               output_last;
  logic signed [18:0] base_re;
  logic signed [18:0] base_im;
  logic signed [18:0] other_re;
  logic signed [18:0] other_im;
  logic signed [18:0] result_re;
  logic signed [18:0] result_im;

  // round half to even, the half lsb is already in x0 from the multiplier
  function automatic logic [15:0] round_saturate(input logic signed [18:0] value);
    logic signed [16:0] rounded;
    rounded = value[18:2];
    if (value[1:0] == 2'b00) begin
      rounded[0] = 1'b0;
    end
    if (rounded[16] != rounded[15]) begin
      return {rounded[16], {15{!rounded[16]}}};
    end
    return rounded[15:0];
  endfunction

  // operand collection, oldest in held[2]
  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_re[0] <= in_re;
      held_im[0] <= in_im;
      held_re[1] <= held_re[0];
      held_im[1] <= held_im[0];
      held_re[2] <= held_re[1];
      held_im[2] <= held_im[1];
    end
  end

  // first stage sums, x0 +/- x2 and x1 +/- x3 (x0 +/- x1 in radix 2)
  assign first_re  = radix2 ? held_re[0] : held_re[2];
  assign first_im  = radix2 ? held_im[0] : held_im[2];
  assign second_re = radix2 ? in_re : held_re[0];
  assign second_im = radix2 ? in_im : held_im[0];

  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      sum_re        <= first_re + second_re;
      sum_im        <= first_im + second_im;
      difference_re <= first_re - second_re;
      difference_im <= first_im - second_im;
      if (radix2) begin
        odd_sum_re        <= '0;
        odd_sum_im        <= '0;
        odd_difference_re <= '0;
        odd_difference_im <= '0;
      end else begin
        odd_sum_re        <= held_re[1] + in_re;
        odd_sum_im        <= held_im[1] + in_im;
        odd_difference_re <= held_re[1] - in_re;
        odd_difference_im <= held_im[1] - in_im;
      end
    end
  end

  // output sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      output_index <= '0;
    end else if (in_valid && in_last) begin
      out_valid    <= 1'b1;
      output_index <= '0;
    end else if (out_valid) begin
      out_valid    <= !output_last;
      output_index <= output_index + 2'd1;
    end
  end

  assign output_last = radix2 ? output_index[0] : (output_index == 2'd3);

  // outputs y0 = a + c, y1 = b - j d, y2 = a - c, y3 = b + j d
  assign base_re  = output_index[0] ? difference_re : sum_re;
  assign base_im  = output_index[0] ? difference_im : sum_im;
  assign other_re = output_index[0] ? odd_difference_im : odd_sum_re;
  assign other_im = output_index[0] ? odd_difference_re : odd_sum_im;

  assign result_re = output_index[1] ? base_re - other_re : base_re + other_re;
  assign result_im = (output_index[1] ^ output_index[0]) ? base_im - other_im : base_im + other_im;

  assign out_i = round_saturate(result_re);
  assign out_q = round_saturate(result_im);

endmodule
