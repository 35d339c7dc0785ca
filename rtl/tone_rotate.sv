module tone_rotate #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [2:0]           in_step,
  input  logic signed [8:0]    in_i,
  input  logic signed [8:0]    in_q,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [9:0]    out_i,
  output logic signed [9:0]    out_q,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 active
);

  localparam logic [1:0] ZERO  = 2'b00;
  localparam logic [1:0] PLUS  = 2'b01;
  localparam logic [1:0] MINUS = 2'b11;

  // signs of I and Q in each output for a turn of step x 45 degrees, before the 1/sqrt(2)
  logic [1:0] real_from_i;
  logic [1:0] real_from_q;
  logic [1:0] imag_from_i;
  logic [1:0] imag_from_q;

  always_comb begin
    case (in_step)
      3'd0: begin
        real_from_i = PLUS;
        real_from_q = ZERO;
        imag_from_i = ZERO;
        imag_from_q = PLUS;
      end
      3'd1: begin
        real_from_i = PLUS;
        real_from_q = MINUS;
        imag_from_i = PLUS;
        imag_from_q = PLUS;
      end
      3'd2: begin
        real_from_i = ZERO;
        real_from_q = MINUS;
        imag_from_i = PLUS;
        imag_from_q = ZERO;
      end
      3'd3: begin
        real_from_i = MINUS;
        real_from_q = MINUS;
        imag_from_i = PLUS;
        imag_from_q = MINUS;
      end
      3'd4: begin
        real_from_i = MINUS;
        real_from_q = ZERO;
        imag_from_i = ZERO;
        imag_from_q = MINUS;
      end
      3'd5: begin
        real_from_i = MINUS;
        real_from_q = PLUS;
        imag_from_i = MINUS;
        imag_from_q = MINUS;
      end
      3'd6: begin
        real_from_i = ZERO;
        real_from_q = PLUS;
        imag_from_i = MINUS;
        imag_from_q = ZERO;
      end
      default: begin
        real_from_i = PLUS;
        real_from_q = PLUS;
        imag_from_i = MINUS;
        imag_from_q = PLUS;
      end
    endcase
  end

  // each term is x, its ones' complement or zero, and the missing ones come in as a small constant
  function automatic logic signed [9:0] term(input logic signed [8:0] value, input logic [1:0] sign);
    if (sign == ZERO) begin
      return '0;
    end
    if (sign == MINUS) begin
      return ~10'(value);
    end
    return 10'(value);
  endfunction

  logic signed [9:0] crossed_i;
  logic signed [9:0] crossed_q;

  assign crossed_i = term(in_i, real_from_i) + term(in_q, real_from_q) + 10'(real_from_i[1]) + 10'(real_from_q[1]);
  assign crossed_q = term(in_i, imag_from_i) + term(in_q, imag_from_q) + 10'(imag_from_i[1]) + 10'(imag_from_q[1]);

  logic                 cross_valid;
  logic                 cross_odd;
  logic [TAG_WIDTH-1:0] cross_tag;
  logic signed [9:0]    cross_i;
  logic signed [9:0]    cross_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
    end else begin
      cross_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    cross_odd <= in_step[0];
    cross_tag <= in_tag;
    cross_i   <= crossed_i;
    cross_q   <= crossed_q;
  end

  // gain of (1 + j) taken back by 23/32, rounded, which is 1.6% above 1/sqrt(2)
  logic signed [14:0] scaled_i;
  logic signed [14:0] scaled_q;

  assign scaled_i = (15'(cross_i) <<< 5) - (15'(cross_i) <<< 3) - 15'(cross_i) + 15'sd16;
  assign scaled_q = (15'(cross_q) <<< 5) - (15'(cross_q) <<< 3) - 15'(cross_q) + 15'sd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= cross_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= cross_tag;
    if (cross_odd) begin
      out_i <= scaled_i[14:5];
      out_q <= scaled_q[14:5];
    end else begin
      out_i <= cross_i;
      out_q <= cross_q;
    end
  end

  assign active = cross_valid || out_valid;

endmodule
