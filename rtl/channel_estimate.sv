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

  // pilots of the current cluster, on tones 0, 4, 8 and 12
  logic signed [8:0] pilot_i [4];
  logic signed [8:0] pilot_q [4];

  always_ff @(posedge clk) begin
    if (in_valid && in_pilot) begin
      pilot_i[in_tone[3:2]] <= limited_i;
      pilot_q[in_tone[3:2]] <= limited_q;
    end
  end

  // neighbouring pilots of a data tone, pilot 3 alone for tones 12 and 13
  logic [1:0]        segment;
  logic [1:0]        fraction;
  logic signed [8:0] low_i;
  logic signed [8:0] low_q;
  logic signed [8:0] high_i;
  logic signed [8:0] high_q;

  assign segment  = in_tone[3:2];
  assign fraction = (segment == 2'd3) ? 2'd0 : in_tone[1:0];
  assign low_i    = pilot_i[segment];
  assign low_q    = pilot_q[segment];
  assign high_i   = pilot_i[(segment == 2'd3) ? 2'd3 : segment + 2'd1];
  assign high_q   = pilot_q[(segment == 2'd3) ? 2'd3 : segment + 2'd1];

  // (4 - f) low + f high as three terms, rounded, over four
  logic signed [11:0] term_a_i;
  logic signed [11:0] term_b_i;
  logic signed [11:0] term_c_i;
  logic signed [11:0] term_a_q;
  logic signed [11:0] term_b_q;
  logic signed [11:0] term_c_q;
  logic signed [11:0] weighted_i;
  logic signed [11:0] weighted_q;

  always_comb begin
    case (fraction)
      2'd0: begin
        term_a_i = 12'(low_i) <<< 2;
        term_b_i = '0;
        term_c_i = '0;
        term_a_q = 12'(low_q) <<< 2;
        term_b_q = '0;
        term_c_q = '0;
      end
      2'd1: begin
        term_a_i = 12'(low_i) <<< 1;
        term_b_i = 12'(low_i);
        term_c_i = 12'(high_i);
        term_a_q = 12'(low_q) <<< 1;
        term_b_q = 12'(low_q);
        term_c_q = 12'(high_q);
      end
      2'd2: begin
        term_a_i = 12'(low_i) <<< 1;
        term_b_i = 12'(high_i) <<< 1;
        term_c_i = '0;
        term_a_q = 12'(low_q) <<< 1;
        term_b_q = 12'(high_q) <<< 1;
        term_c_q = '0;
      end
      default: begin
        term_a_i = 12'(low_i);
        term_b_i = 12'(high_i) <<< 1;
        term_c_i = 12'(high_i);
        term_a_q = 12'(low_q);
        term_b_q = 12'(high_q) <<< 1;
        term_c_q = 12'(high_q);
      end
    endcase
  end

  assign weighted_i = term_a_i + term_b_i + term_c_i + 12'sd2;
  assign weighted_q = term_a_q + term_b_q + term_c_q + 12'sd2;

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
      channel_i  <= weighted_i[10:2];
      channel_q  <= weighted_q[10:2];
    end
  end

endmodule
