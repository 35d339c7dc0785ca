module channel_estimate #(
  parameter int TAG_WIDTH = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_pilot,
  input  logic [3:0]           in_tone,
  input  logic signed [9:0]    in_i,
  input  logic signed [9:0]    in_q,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic                 out_second,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [8:0]    received_i,
  output logic signed [8:0]    received_q,
  output logic signed [8:0]    channel_i,
  output logic signed [8:0]    channel_q
);

  // limit to +-255
  logic signed [8:0] limited_i;
  logic signed [8:0] limited_q;

  always_comb begin
    if (in_i > 10'sd255) begin
      limited_i = 9'sd255;
    end else if (in_i < -10'sd255) begin
      limited_i = -9'sd255;
    end else begin
      limited_i = in_i[8:0];
    end
    if (in_q > 10'sd255) begin
      limited_q = 9'sd255;
    end else if (in_q < -10'sd255) begin
      limited_q = -9'sd255;
    end else begin
      limited_q = in_q[8:0];
    end
  end

  // level and slope sums of the current cluster's pilots P0 to P3 on tones 0, 4, 8 and 12, which
  // arrive in that order before its data tones: S = P0 + P1 + P2 + P3, D = 5 (P3 - P0) + (P2 - P1)
  logic signed [10:0] level_i;
  logic signed [10:0] level_q;
  logic signed [12:0] slope_i;
  logic signed [12:0] slope_q;
  logic signed [12:0] pilot_term_i;
  logic signed [12:0] pilot_term_q;
  logic               outer_pilot;
  logic               first_pilot;

  // P1 and P2 weigh 1, P0 and P3 weigh 5, and P0 and P1 enter the slope negated
  assign outer_pilot  = (in_tone[3:2] == 2'd0) || (in_tone[3:2] == 2'd3);
  assign first_pilot  = (in_tone[3:2] == 2'd0);
  assign pilot_term_i = outer_pilot ? (13'(limited_i) <<< 2) + 13'(limited_i) : 13'(limited_i);
  assign pilot_term_q = outer_pilot ? (13'(limited_q) <<< 2) + 13'(limited_q) : 13'(limited_q);

  always_ff @(posedge clk) begin
    if (in_valid && in_pilot) begin
      if (first_pilot) begin
        level_i <= 11'(limited_i);
        level_q <= 11'(limited_q);
        slope_i <= -pilot_term_i;
        slope_q <= -pilot_term_q;
      end else begin
        level_i <= level_i + 11'(limited_i);
        level_q <= level_q + 11'(limited_q);
        slope_i <= in_tone[3] ? slope_i + pilot_term_i : slope_i - pilot_term_i;
        slope_q <= in_tone[3] ? slope_q + pilot_term_q : slope_q - pilot_term_q;
      end
    end
  end

  // (t - 6) D for data tones t from 0 to 13, as two shifted copies of D, each inverted where it
  // is subtracted; the +1 of each inversion goes into the rounding constant
  logic       use_a;
  logic [1:0] shift_a;
  logic       invert_a;
  logic       use_b;
  logic [1:0] shift_b;
  logic       invert_b;

  always_comb begin
    case (in_tone)
      4'd0: begin
        use_a = 1'b1;
        shift_a = 2'd3;
        invert_a = 1'b1;
        use_b = 1'b1;
        shift_b = 2'd1;
        invert_b = 1'b0;
      end
      4'd1: begin
        use_a = 1'b1;
        shift_a = 2'd2;
        invert_a = 1'b1;
        use_b = 1'b1;
        shift_b = 2'd0;
        invert_b = 1'b1;
      end
      4'd2: begin
        use_a = 1'b1;
        shift_a = 2'd2;
        invert_a = 1'b1;
        use_b = 1'b0;
        shift_b = 2'd0;
        invert_b = 1'b0;
      end
      4'd3: begin
        use_a = 1'b1;
        shift_a = 2'd2;
        invert_a = 1'b1;
        use_b = 1'b1;
        shift_b = 2'd0;
        invert_b = 1'b0;
      end
      4'd4: begin
        use_a = 1'b1;
        shift_a = 2'd1;
        invert_a = 1'b1;
        use_b = 1'b0;
        shift_b = 2'd0;
        invert_b = 1'b0;
      end
      4'd5: begin
        use_a = 1'b1;
        shift_a = 2'd0;
        invert_a = 1'b1;
        use_b = 1'b0;
        shift_b = 2'd0;
        invert_b = 1'b0;
      end
      4'd6: begin
        use_a = 1'b0;
        shift_a = 2'd0;
        invert_a = 1'b0;
        use_b = 1'b0;
        shift_b = 2'd0;
        invert_b = 1'b0;
      end
      4'd7: begin
        use_a = 1'b1;
        shift_a = 2'd0;
        invert_a = 1'b0;
        use_b = 1'b0;
        shift_b = 2'd0;
        invert_b = 1'b0;
      end
      4'd8: begin
        use_a = 1'b1;
        shift_a = 2'd1;
        invert_a = 1'b0;
        use_b = 1'b0;
        shift_b = 2'd0;
        invert_b = 1'b0;
      end
      4'd9: begin
        use_a = 1'b1;
        shift_a = 2'd2;
        invert_a = 1'b0;
        use_b = 1'b1;
        shift_b = 2'd0;
        invert_b = 1'b1;
      end
      4'd10: begin
        use_a = 1'b1;
        shift_a = 2'd2;
        invert_a = 1'b0;
        use_b = 1'b0;
        shift_b = 2'd0;
        invert_b = 1'b0;
      end
      4'd11: begin
        use_a = 1'b1;
        shift_a = 2'd2;
        invert_a = 1'b0;
        use_b = 1'b1;
        shift_b = 2'd0;
        invert_b = 1'b0;
      end
      4'd12: begin
        use_a = 1'b1;
        shift_a = 2'd3;
        invert_a = 1'b0;
        use_b = 1'b1;
        shift_b = 2'd1;
        invert_b = 1'b1;
      end
      default: begin
        // tone 13; tones 14 and 15 do not occur
        use_a = 1'b1;
        shift_a = 2'd3;
        invert_a = 1'b0;
        use_b = 1'b1;
        shift_b = 2'd0;
        invert_b = 1'b1;
      end
    endcase
  end

  // 16 S + (t - 6) D + 32 in carry-save form, then one carry-propagate add
  function automatic logic [16:0] line_value(input logic signed [10:0] level, input logic signed [12:0] slope,
                                             input logic first_used, input logic [1:0] first_shift, input logic first_inverted,
                                             input logic second_used, input logic [1:0] second_shift, input logic second_inverted);
    logic [16:0] wide;
    logic [16:0] row_level;
    logic [16:0] row_a;
    logic [16:0] row_b;
    logic [16:0] row_constant;
    logic [16:0] sum_first;
    logic [16:0] carry_first;
    logic [16:0] sum_second;
    logic [16:0] carry_second;

    wide         = 17'(slope);
    row_level    = 17'(level) << 4;
    row_a        = first_used ? (wide << first_shift) ^ {17{first_inverted}} : '0;
    row_b        = second_used ? (wide << second_shift) ^ {17{second_inverted}} : '0;
    row_constant = 17'd32 + 17'(first_inverted) + 17'(second_inverted);
    sum_first    = row_level ^ row_a ^ row_b;
    carry_first  = ((row_level & row_a) | (row_level & row_b) | (row_a & row_b)) << 1;
    sum_second   = sum_first ^ carry_first ^ row_constant;
    carry_second = ((sum_first & carry_first) | (sum_first & row_constant) | (carry_first & row_constant)) << 1;
    return sum_second + carry_second;
  endfunction

  // rounded, over 64, limited to +-255
  logic signed [16:0] line_i;
  logic signed [16:0] line_q;
  logic signed [10:0] scaled_i;
  logic signed [10:0] scaled_q;
  logic signed [8:0]  estimate_i;
  logic signed [8:0]  estimate_q;

  assign line_i   = line_value(level_i, slope_i, use_a, shift_a, invert_a, use_b, shift_b, invert_b);
  assign line_q   = line_value(level_q, slope_q, use_a, shift_a, invert_a, use_b, shift_b, invert_b);
  assign scaled_i = line_i[16:6];
  assign scaled_q = line_q[16:6];

  always_comb begin
    if (scaled_i > 11'sd255) begin
      estimate_i = 9'sd255;
    end else if (scaled_i < -11'sd255) begin
      estimate_i = -9'sd255;
    end else begin
      estimate_i = scaled_i[8:0];
    end
    if (scaled_q > 11'sd255) begin
      estimate_q = 9'sd255;
    end else if (scaled_q < -11'sd255) begin
      estimate_q = -9'sd255;
    end else begin
      estimate_q = scaled_q[8:0];
    end
  end

  // a data tone is presented twice, the second time with its received parts swapped, so that the
  // equalizer's one dot product gives the real part and then the imaginary part
  logic repeat_tone;

  assign repeat_tone = out_valid && !out_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_second <= 1'b0;
    end else begin
      out_valid  <= repeat_tone || (in_valid && !in_pilot);
      out_second <= repeat_tone;
    end
  end

  always_ff @(posedge clk) begin
    if (repeat_tone) begin
      received_i <= received_q;
      received_q <= received_i;
    end else begin
      out_tag    <= in_tag;
      received_i <= limited_i;
      received_q <= limited_q;
      channel_i  <= estimate_i;
      channel_q  <= estimate_q;
    end
  end

endmodule
