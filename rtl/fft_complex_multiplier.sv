module fft_complex_multiplier (
  input  logic        clk,
  input  logic [15:0] data_re,
  input  logic [15:0] data_im,
  input  logic [14:0] twiddle_re_magnitude,
  input  logic        twiddle_re_negative,
  input  logic [14:0] twiddle_im_magnitude,
  input  logic        twiddle_im_negative,
  input  logic [1:0]  shift,
  input  logic        half_up,
  output logic [17:0] product_re,
  output logic [17:0] product_im
);

  // product = data * twiddle / 2^shift, rounded to two fraction bits. half_up adds a further
  // 0.5 in units of the data, which the butterfly needs for its own rounding.

  logic [31:0] addend;
  logic [31:0] sum_re;
  logic [31:0] carry_re;
  logic [31:0] sum_im;
  logic [31:0] carry_im;
  logic [31:0] sum_re_stage;
  logic [31:0] carry_re_stage;
  logic [31:0] sum_im_stage;
  logic [31:0] carry_im_stage;
  logic [1:0]  shift_stage;
  logic [31:0] total_re;
  logic [31:0] total_im;

  // half a product lsb, plus the butterfly's half for operand 0
  assign addend = {29'd0, half_up, 1'b0, 1'b1} << (5'd11 + 5'(shift));

  // partial products and carry-save trees
  booth_dot_product u_re (
    .first_data      (data_re),
    .first_magnitude (twiddle_re_magnitude),
    .first_negative  (twiddle_re_negative),
    .second_data     (data_im),
    .second_magnitude(twiddle_im_magnitude),
    .second_negative (!twiddle_im_negative),
    .addend          (addend),
    .sum             (sum_re),
    .carry           (carry_re)
  );

  booth_dot_product u_im (
    .first_data      (data_re),
    .first_magnitude (twiddle_im_magnitude),
    .first_negative  (twiddle_im_negative),
    .second_data     (data_im),
    .second_magnitude(twiddle_re_magnitude),
    .second_negative (twiddle_re_negative),
    .addend          (addend),
    .sum             (sum_im),
    .carry           (carry_im)
  );

  always_ff @(posedge clk) begin
    sum_re_stage   <= sum_re;
    carry_re_stage <= carry_re;
    sum_im_stage   <= sum_im;
    carry_im_stage <= carry_im;
    shift_stage    <= shift;
  end

  // carry propagation and block scaling
  assign total_re = sum_re_stage + carry_re_stage;
  assign total_im = sum_im_stage + carry_im_stage;

  always_ff @(posedge clk) begin
    product_re <= 18'($signed(total_re) >>> (5'd12 + 5'(shift_stage)));
    product_im <= 18'($signed(total_im) >>> (5'd12 + 5'(shift_stage)));
  end

endmodule
