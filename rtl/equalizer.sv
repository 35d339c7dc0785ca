module equalizer #(
  parameter int TAG_WIDTH = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 round_odd,
  input  logic                 kept,
  input  logic                 in_valid,
  input  logic                 in_second,
  input  logic                 in_qam16,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [8:0]    received_i,
  input  logic signed [8:0]    received_q,
  input  logic signed [8:0]    channel_i,
  input  logic signed [8:0]    channel_q,
  output logic                 out_valid,
  output logic                 out_qam16,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_soft,
  output logic                 active
);

  // each tone comes twice, first for the real part and then, swapped, for the imaginary part
  logic signed [7:0] coarse;
  logic [14:0]       coarse_square;
  logic [18:0]       product_sum;
  logic [18:0]       product_carry;

  assign coarse = in_second ? channel_q[8:1] : channel_i[8:1];

  equalizer_product u_product (
    .multiplicand_0(received_i),
    .multiplier_0  (channel_i),
    .multiplicand_1(received_q),
    .multiplier_1  (channel_q),
    .negate_1      (in_second),
    .sum           (product_sum),
    .carry         (product_carry)
  );

  equalizer_square u_square (
    .value (coarse),
    .square(coarse_square)
  );

  // carry-save product and one square of the coarse channel
  logic                 partial_valid;
  logic                 partial_second;
  logic                 partial_qam16;
  logic [TAG_WIDTH-1:0] partial_tag;
  logic [18:0]          partial_sum;
  logic [18:0]          partial_carry;
  logic [14:0]          partial_square;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_second <= in_second;
    partial_qam16  <= in_qam16;
    partial_tag    <= in_tag;
    partial_sum    <= product_sum;
    partial_carry  <= product_carry;
    partial_square <= coarse_square;
  end

  // first half kept while the second is added up, both in eighths of a product
  logic [18:0]        product_full;
  logic signed [15:0] product_value;
  logic signed [15:0] first_value;
  logic [14:0]        first_square;

  assign product_full  = partial_sum + partial_carry;
  assign product_value = product_full[18:3];

  always_ff @(posedge clk) begin
    first_value  <= product_value;
    first_square <= partial_square;
  end

  // equalized tone and 16-qam threshold
  // 15 / 64 of the coarse power is 0.469 |H|^2 in eighths of a product, near the 0.474 that the
  // level 2 / sqrt(10) gives for pilots sent at 4/3
  logic [19:0]          threshold_full;
  logic                 level_valid;
  logic                 level_qam16;
  logic [TAG_WIDTH-1:0] level_tag;
  logic signed [15:0]   level_real;
  logic signed [15:0]   level_imag;
  logic [13:0]          threshold;

  assign threshold_full = (20'(first_square) << 4) - 20'(first_square) + (20'(partial_square) << 4) - 20'(partial_square) + 20'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= partial_valid && partial_second;
    end
  end

  always_ff @(posedge clk) begin
    level_qam16 <= partial_qam16;
    level_tag   <= partial_tag;
    level_real  <= first_value;
    level_imag  <= product_value;
    threshold   <= threshold_full[19:6];
  end

  // soft values, scaled to four bits
  // 16-qam values are rounded one step finer, except in a kept slot, whose values serve qpsk too
  logic signed [16:0] inner_i;
  logic signed [16:0] inner_q;
  logic signed [15:0] second_value;
  logic [1:0]         scale_shift;
  logic [3:0]         soft_0;
  logic [3:0]         soft_1;
  logic [3:0]         soft_2;
  logic [3:0]         soft_3;

  assign inner_i      = level_real[15] ? 17'(threshold) + 17'(level_real) : 17'(threshold) - 17'(level_real);
  assign inner_q      = level_imag[15] ? 17'(threshold) + 17'(level_imag) : 17'(threshold) - 17'(level_imag);
  assign second_value = level_qam16 ? inner_i[15:0] : level_imag;
  assign scale_shift  = 2'd2 + 2'(round_odd) - 2'(level_qam16 && !kept);

  soft_scale u_soft_0 (
    .value     (level_real),
    .shift     (scale_shift),
    .scaled    (soft_0)
  );

  soft_scale u_soft_1 (
    .value     (second_value),
    .shift     (scale_shift),
    .scaled    (soft_1)
  );

  soft_scale u_soft_2 (
    .value     (level_imag),
    .shift     (scale_shift),
    .scaled    (soft_2)
  );

  soft_scale u_soft_3 (
    .value     (inner_q[15:0]),
    .shift     (scale_shift),
    .scaled    (soft_3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_qam16 <= level_qam16;
    out_tag   <= level_tag;
    out_soft  <= level_qam16 ? {soft_3, soft_2, soft_1, soft_0} : {8'h00, soft_1, soft_0};
  end

  assign active = partial_valid || level_valid || out_valid;

endmodule
