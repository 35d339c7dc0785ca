module lag_correlator #(
  parameter int SUM_WIDTH    = 34,
  parameter int SUM_LOW      = 17,
  parameter int SHIFT_STEPS  = 7,
  parameter bit EVERY_SAMPLE = 1'b0,
  parameter int TAG_WIDTH    = 11
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 sample_valid,
  input  logic [31:0]          recent_in,
  input  logic [31:0]          lagged_in,
  input  logic [31:0]          recent_out,
  input  logic [31:0]          lagged_out,
  input  logic [TAG_WIDTH-1:0] tag_in,
  input  logic [2:0]           minimum_shift,
  input  logic [11:0]          scale,
  output logic                 metric_valid,
  output logic [TAG_WIDTH-1:0] tag_out,
  output logic                 above,
  output logic [17:0]          magnitude,
  output logic [2:0]           shift,
  output logic signed [11:0]   correlation_re,
  output logic signed [11:0]   correlation_im
);

  // entering pair (a, b) and leaving pair (c, d), rounded to 12 bits. a plain cut biases every
  // rail by half a step, which correlates at every lag and fires the detector on a quiet floor.
  function automatic logic signed [11:0] rounded(input logic [15:0] word);
    rounded = word[15:4] + 12'(word[3] && word[15:4] != 12'h7ff);
  endfunction

  logic signed [11:0] a_i;
  logic signed [11:0] a_q;
  logic signed [11:0] b_i;
  logic signed [11:0] b_q;
  logic signed [11:0] c_i;
  logic signed [11:0] c_q;
  logic signed [11:0] d_i;
  logic signed [11:0] d_q;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      a_i <= rounded(recent_in[31:16]);
      a_q <= rounded(recent_in[15:0]);
      b_i <= rounded(lagged_in[31:16]);
      b_q <= rounded(lagged_in[15:0]);
      c_i <= rounded(recent_out[31:16]);
      c_q <= rounded(recent_out[15:0]);
      d_i <= rounded(lagged_out[31:16]);
      d_q <= rounded(lagged_out[15:0]);
    end
  end

  // slots 0 to 9 update the sums and slots 10 to 12 measure the previous sample. without
  // EVERY_SAMPLE only every other sample is measured, and slot 10 of the next window finishes it.
  logic [3:0]           slot;
  logic                 slot_active;
  logic                 sample_seen;
  logic                 parity;
  logic                 measuring;
  logic                 finishing;
  logic [TAG_WIDTH-1:0] tag_current;
  logic [TAG_WIDTH-1:0] tag_previous;
  logic [TAG_WIDTH-1:0] tag_measured;

  always_ff @(posedge clk) begin
    if (clear) begin
      slot         <= '0;
      slot_active  <= 1'b0;
      sample_seen  <= 1'b0;
      parity       <= 1'b0;
      measuring    <= 1'b0;
      finishing    <= 1'b0;
    end else begin
      if (sample_valid) begin
        slot         <= '0;
        slot_active  <= 1'b1;
        sample_seen  <= 1'b1;
        parity       <= !parity;
        measuring    <= sample_seen && (EVERY_SAMPLE || parity);
        finishing    <= !EVERY_SAMPLE && measuring;
      end else if (slot_active) begin
        slot <= slot + 4'd1;
        if (slot == 4'd12) begin
          slot_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      tag_current  <= tag_in;
      tag_previous <= tag_current;
    end
  end

  // running sums
  logic signed [SUM_WIDTH-1:0] correlation_sum_re;
  logic signed [SUM_WIDTH-1:0] correlation_sum_im;
  logic signed [SUM_WIDTH-1:0] recent_power;
  logic signed [SUM_WIDTH-1:0] lagged_power;

  // normalize by 2^-4k
  logic [SUM_WIDTH-1:0] power_bits;
  logic [2:0]           natural_shift;
  logic [2:0]           applied_shift;

  assign power_bits = recent_power | lagged_power;

  always_comb begin
    natural_shift = 3'(SHIFT_STEPS - 1);
    for (int k = SHIFT_STEPS - 1; k >= 0; k--) begin
      if ((power_bits >> (11 + 4 * k)) == '0) begin
        natural_shift = 3'(k);
      end
    end
  end

  assign applied_shift = natural_shift > minimum_shift ? natural_shift : minimum_shift;

  function automatic logic [11:0] normalize(input logic [SUM_WIDTH-1:0] value,
                                            input logic [2:0] step);
    logic [SUM_WIDTH+27:0] wide;
    wide      = {{28{value[SUM_WIDTH-1]}}, value};
    normalize = wide[4*step +: 12];
  endfunction

  logic signed [11:0] normal_re;
  logic signed [11:0] normal_im;
  logic signed [11:0] normal_recent;
  logic signed [11:0] normal_lagged;
  logic [2:0]         normal_shift;
  logic signed [11:0] normal_larger;

  always_ff @(posedge clk) begin
    if (slot_active && slot == 4'd1 && measuring) begin
      normal_re     <= normalize(correlation_sum_re, applied_shift);
      normal_im     <= normalize(correlation_sum_im, applied_shift);
      normal_recent <= normalize(recent_power, applied_shift);
      normal_lagged <= normalize(lagged_power, applied_shift);
      normal_shift  <= applied_shift;
      tag_measured  <= tag_previous;
    end
  end

  assign normal_larger = normal_recent > normal_lagged ? normal_recent : normal_lagged;

  // a complex product takes three real products and a power difference two.
  logic signed [11:0] left_first;
  logic signed [11:0] left_second;
  logic               left_subtract;
  logic signed [11:0] right_first;
  logic signed [11:0] right_second;
  logic               right_subtract;
  logic signed [12:0] operand_left;
  logic signed [12:0] operand_right;
  logic signed [25:0] product;
  logic signed [11:0] held_scaled;

  always_comb begin
    left_second    = '0;
    left_subtract  = 1'b0;
    right_second   = '0;
    right_subtract = 1'b0;
    case (slot)
      4'd0: begin
        left_first  = b_i;
        right_first = a_i;
        right_second = a_q;
      end
      4'd1: begin
        left_first  = a_i;
        right_first = b_i;
        right_second = b_q;
      end
      4'd2: begin
        left_first     = a_q;
        right_first    = b_i;
        right_second   = b_q;
        right_subtract = 1'b1;
      end
      4'd3: begin
        left_first  = d_i;
        right_first = c_i;
        right_second = c_q;
      end
      4'd4: begin
        left_first  = c_i;
        right_first = d_i;
        right_second = d_q;
      end
      4'd5: begin
        left_first     = c_q;
        right_first    = d_i;
        right_second   = d_q;
        right_subtract = 1'b1;
      end
      4'd6: begin
        left_first    = a_i;
        left_second   = c_i;
        left_subtract = 1'b1;
        right_first   = a_i;
        right_second  = c_i;
      end
      4'd7: begin
        left_first    = a_q;
        left_second   = c_q;
        left_subtract = 1'b1;
        right_first   = a_q;
        right_second  = c_q;
      end
      4'd8: begin
        left_first    = b_i;
        left_second   = d_i;
        left_subtract = 1'b1;
        right_first   = b_i;
        right_second  = d_i;
      end
      4'd9: begin
        left_first    = b_q;
        left_second   = d_q;
        left_subtract = 1'b1;
        right_first   = b_q;
        right_second  = d_q;
      end
      4'd10: begin
        left_first  = finishing ? held_scaled : normal_re;
        right_first = finishing ? normal_larger : normal_re;
      end
      4'd11: begin
        left_first  = normal_im;
        right_first = normal_im;
      end
      default: begin
        left_first  = EVERY_SAMPLE ? normal_recent : $signed(scale);
        right_first = EVERY_SAMPLE ? normal_lagged : normal_larger;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    operand_left  <= left_subtract ? 13'(left_first) - 13'(left_second)
                                   : 13'(left_first) + 13'(left_second);
    operand_right <= right_subtract ? 13'(right_first) - 13'(right_second)
                                    : 13'(right_first) + 13'(right_second);
  end

  pipelined_multiplier #(.A_WIDTH(13), .B_WIDTH(13)) u_multiplier (
    .clk    (clk),
    .a      (operand_left),
    .b      (operand_right),
    .product(product)
  );

  // products landing
  logic [2:0][3:0] issued_slot;
  logic [2:0]      issued;
  logic [2:0]      issued_finishing;
  logic [3:0]      landed_slot;
  logic            landed;
  logic            landed_finishing;

  always_ff @(posedge clk) begin
    if (clear) begin
      issued_slot      <= '0;
      issued           <= '0;
      issued_finishing <= '0;
    end else begin
      issued_slot      <= {issued_slot[1:0], slot};
      issued           <= {issued[1:0], slot_active && (slot <= 4'd9 || (slot == 4'd10 && finishing)
                                                        || (slot >= 4'd10 && measuring))};
      issued_finishing <= {issued_finishing[1:0], finishing};
    end
  end

  assign landed_slot      = issued_slot[2];
  assign landed           = issued[2];
  assign landed_finishing = issued_finishing[2];

  // lane signs
  logic lane_re_enable;
  logic lane_re_subtract;
  logic lane_im_enable;
  logic lane_im_subtract;

  always_comb begin
    lane_re_enable   = 1'b0;
    lane_re_subtract = 1'b0;
    lane_im_enable   = 1'b0;
    lane_im_subtract = 1'b0;
    if (landed) begin
      case (landed_slot)
        4'd0: begin lane_re_enable = 1'b1; lane_im_enable = 1'b1; end
        4'd1: begin lane_im_enable = 1'b1; lane_im_subtract = 1'b1; end
        4'd2: begin lane_re_enable = 1'b1; lane_re_subtract = 1'b1; end
        4'd3: begin
          lane_re_enable   = 1'b1;
          lane_re_subtract = 1'b1;
          lane_im_enable   = 1'b1;
          lane_im_subtract = 1'b1;
        end
        4'd4: lane_im_enable = 1'b1;
        4'd5: lane_re_enable = 1'b1;
        4'd6, 4'd7: lane_re_enable = 1'b1;
        4'd8, 4'd9: lane_im_enable = 1'b1;
        default: ;
      endcase
    end
  end

  split_accumulator #(.WIDTH(SUM_WIDTH), .LOW_WIDTH(SUM_LOW), .IN_WIDTH(26)) u_lane_re (
    .clk       (clk),
    .clear     (clear),
    .enable    (lane_re_enable),
    .target    (landed_slot[3] || landed_slot[2:1] == 2'b11),
    .subtract  (lane_re_subtract),
    .value     (product),
    .sum_first (correlation_sum_re),
    .sum_second(recent_power)
  );

  split_accumulator #(.WIDTH(SUM_WIDTH), .LOW_WIDTH(SUM_LOW), .IN_WIDTH(26)) u_lane_im (
    .clk       (clk),
    .clear     (clear),
    .enable    (lane_im_enable),
    .target    (landed_slot[3]),
    .subtract  (lane_im_subtract),
    .value     (product),
    .sum_first (correlation_sum_im),
    .sum_second(lagged_power)
  );

  // measurement
  logic [16:0] square_re;
  logic        decide;
  logic [14:0] threshold_product;

  assign threshold_product = EVERY_SAMPLE ? 15'(product[22:8]) : 15'(product[21:7]);
  assign decide = landed && (EVERY_SAMPLE ? landed_slot == 4'd12
                                          : landed_slot == 4'd10 && landed_finishing);

  always_ff @(posedge clk) begin
    if (landed && landed_slot == 4'd10 && !landed_finishing) begin
      square_re <= product[22:6];
    end
    if (landed && landed_slot == 4'd11) begin
      magnitude <= 18'(square_re) + 18'(product[22:6]);
    end
    if (landed && landed_slot == 4'd12) begin
      held_scaled <= product[22:11];
    end
    if (decide) begin
      above <= magnitude > 18'(threshold_product);
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (slot_active && slot == 4'd12 && measuring) begin
      correlation_re <= normal_re;
      correlation_im <= normal_im;
      shift          <= normal_shift;
      if (EVERY_SAMPLE) begin
        tag_out <= tag_measured;
      end
    end
    if (!EVERY_SAMPLE && slot_active && slot == 4'd12 && finishing) begin
      tag_out <= tag_measured;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= decide;
    end
  end

endmodule
