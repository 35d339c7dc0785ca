module rx_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] in_sample,
  input  logic        in_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid
);

  // first halfband taps over 1024
  localparam logic signed [9:0] FIRST_OUTER = -10'sd44;
  localparam logic signed [9:0] FIRST_INNER = 10'sd298;

  // second halfband taps over 2048, pair j joins even-line entries j and 11 - j
  function automatic logic signed [10:0] second_pair(input logic [2:0] j);
    case (j)
      3'd0:    second_pair = -11'sd20;
      3'd1:    second_pair = 11'sd32;
      3'd2:    second_pair = -11'sd58;
      3'd3:    second_pair = 11'sd103;
      3'd4:    second_pair = -11'sd200;
      default: second_pair = 11'sd646;
    endcase
  endfunction

  // even and odd inputs are kept apart, so the even line holds still between even inputs.
  logic [3:0][11:0] even_line_i;
  logic [3:0][11:0] even_line_q;
  logic [1:0][11:0] odd_line_i;
  logic [1:0][11:0] odd_line_q;
  logic [1:0]       input_phase;

  always_ff @(posedge clk) begin
    if (in_valid && !input_phase[0]) begin
      even_line_i <= {even_line_i[2:0], in_sample[23:12]};
      even_line_q <= {even_line_q[2:0], in_sample[11:0]};
    end
    if (in_valid && input_phase[0]) begin
      odd_line_i <= {odd_line_i[0], in_sample[23:12]};
      odd_line_q <= {odd_line_q[0], in_sample[11:0]};
    end
  end

  // each even input starts a ten-step sequence, and two sequences may overlap.
  logic [9:0] first_stage;
  logic [9:0] first_even;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_phase <= '0;
      first_stage <= '0;
      first_even  <= '0;
    end else begin
      if (in_valid) begin
        input_phase <= input_phase + 2'd1;
      end
      first_stage <= {first_stage[8:0], in_valid && !input_phase[0]};
      first_even  <= {first_even[8:0], !input_phase[1]};
    end
  end

  // first-stage centre tap
  logic signed [11:0] centre_i;
  logic signed [11:0] centre_q;

  always_ff @(posedge clk) begin
    if (first_stage[0]) begin
      centre_i <= odd_line_i[1];
      centre_q <= odd_line_q[1];
    end
  end

  // first-stage products
  logic [11:0]        first_near;
  logic [11:0]        first_far;
  logic signed [12:0] first_operand;
  logic signed [9:0]  first_coefficient;
  logic signed [22:0] first_product;

  assign first_near = first_stage[1] ? even_line_i[0]
                    : first_stage[2] ? even_line_q[0]
                    : first_stage[3] ? even_line_i[1] : even_line_q[1];
  assign first_far  = first_stage[1] ? even_line_i[3]
                    : first_stage[2] ? even_line_q[3]
                    : first_stage[3] ? even_line_i[2] : even_line_q[2];

  always_ff @(posedge clk) begin
    first_operand     <= 13'($signed(first_near)) + 13'($signed(first_far));
    first_coefficient <= first_stage[3] || first_stage[4] ? FIRST_INNER : FIRST_OUTER;
  end

  pipelined_multiplier #(.A_WIDTH(13), .B_WIDTH(10)) u_first_multiplier (
    .clk    (clk),
    .a      (first_operand),
    .b      (first_coefficient),
    .product(first_product)
  );

  // first-stage sums in 1/32 units
  logic signed [17:0] first_sum_i;
  logic signed [17:0] first_sum_q;
  logic signed [17:0] first_term;

  assign first_term = 18'(first_product >>> 5);

  always_ff @(posedge clk) begin
    if (first_stage[3]) begin
      first_sum_i <= {{2{centre_i[11]}}, centre_i, 4'd15};
      first_sum_q <= {{2{centre_q[11]}}, centre_q, 4'd15};
    end else begin
      if (first_stage[4] || first_stage[6]) begin
        first_sum_i <= first_sum_i + first_term;
      end
      if (first_stage[5] || first_stage[7]) begin
        first_sum_q <= first_sum_q + first_term;
      end
    end
  end

  // first-stage output lines
  logic [11:0][12:0] even_i;
  logic [11:0][12:0] even_q;
  logic [5:0][12:0]  odd_i;
  logic [5:0][12:0]  odd_q;

  always_ff @(posedge clk) begin
    if (first_stage[9] && first_even[9]) begin
      even_i <= {even_i[10:0], first_sum_i[17:5]};
      even_q <= {even_q[10:0], first_sum_q[17:5]};
    end
    if (first_stage[9] && !first_even[9]) begin
      odd_i <= {odd_i[4:0], first_sum_i[17:5]};
      odd_q <= {odd_q[4:0], first_sum_q[17:5]};
    end
  end

  // the tail of one second-stage run overlaps the start of the next.
  logic [3:0]      second_step;
  logic            second_active;
  logic [2:0][3:0] issued_step;
  logic [2:0]      issued;
  logic [3:0]      landed_step;
  logic            landed;
  logic            finishing;
  logic [3:0]      warmup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_active <= 1'b0;
      second_step   <= '0;
      issued_step   <= '0;
      issued        <= '0;
      finishing     <= '0;
    end else begin
      if (first_stage[9] && first_even[9]) begin
        second_active <= 1'b1;
        second_step   <= '0;
      end else if (second_active) begin
        second_step <= second_step + 4'd1;
        if (second_step == 4'd11) begin
          second_active <= 1'b0;
        end
      end
      issued_step <= {issued_step[1:0], second_step};
      issued      <= {issued[1:0], second_active};
      finishing   <= landed && landed_step == 4'd11;
    end
  end

  assign landed_step = issued_step[2];
  assign landed      = issued[2];

  logic [2:0]         pair;
  logic signed [12:0] pair_near;
  logic signed [12:0] pair_far;
  logic signed [13:0] second_operand;
  logic signed [10:0] second_coefficient;
  logic signed [24:0] second_product;

  assign pair      = second_step[3:1];
  assign pair_near = $signed(second_step[0] ? even_q[pair] : even_i[pair]);
  assign pair_far  = $signed(second_step[0] ? even_q[4'd11 - 4'(pair)] : even_i[4'd11 - 4'(pair)]);

  always_ff @(posedge clk) begin
    second_operand     <= 14'(pair_near) + 14'(pair_far);
    second_coefficient <= second_pair(pair);
  end

  pipelined_multiplier #(.A_WIDTH(14), .B_WIDTH(11)) u_second_multiplier (
    .clk    (clk),
    .a      (second_operand),
    .b      (second_coefficient),
    .product(second_product)
  );

  // second-stage sums in 1/64 units
  logic signed [18:0] second_sum_i;
  logic signed [18:0] second_sum_q;
  logic signed [18:0] second_term;

  assign second_term = 19'(second_product >>> 5);

  always_ff @(posedge clk) begin
    if (second_active && second_step == 4'd2) begin
      second_sum_i <= {odd_i[5][12], odd_i[5], 5'd4};
    end else if (landed && !landed_step[0]) begin
      second_sum_i <= second_sum_i + second_term;
    end
    if (second_active && second_step == 4'd3) begin
      second_sum_q <= {odd_q[5][12], odd_q[5], 5'd4};
    end else if (landed && landed_step[0]) begin
      second_sum_q <= second_sum_q + second_term;
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    if (landed && landed_step == 4'd11) begin
      out_i <= second_sum_i[18:3];
    end
    if (finishing) begin
      out_q <= second_sum_q[18:3];
    end
  end

  // the first 15 outputs after reset still use stale line entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warmup    <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= finishing && warmup == 4'hf;
      if (finishing && warmup != 4'hf) begin
        warmup <= warmup + 4'd1;
      end
    end
  end

endmodule
