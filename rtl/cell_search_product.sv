module cell_search_product #(
  parameter int MAGNITUDE_WIDTH = 5,
  parameter int TONE_WIDTH      = 7
) (
  input  logic                         clk,
  input  logic [31:0]                  word,
  input  logic [3:0]                   level_shift,
  output logic signed [TONE_WIDTH-1:0] product_re,
  output logic signed [TONE_WIDTH-1:0] product_im
);

  localparam int LIMIT         = 2 ** MAGNITUDE_WIDTH - 1;
  localparam int PRODUCT_WIDTH = 2 * MAGNITUDE_WIDTH;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 2;
  localparam int DROP          = 3;
  localparam int TONE_LIMIT    = 2 ** (TONE_WIDTH - 1) - 1;

  logic [14:0]                  shifted_i;
  logic [14:0]                  shifted_q;
  logic [MAGNITUDE_WIDTH-1:0]   current_i;
  logic [MAGNITUDE_WIDTH-1:0]   current_q;
  logic                         current_i_negative;
  logic                         current_q_negative;
  logic [MAGNITUDE_WIDTH-1:0]   previous_i;
  logic [MAGNITUDE_WIDTH-1:0]   previous_q;
  logic                         previous_i_negative;
  logic                         previous_q_negative;
  logic [PRODUCT_WIDTH-1:0]     product_ii;
  logic [PRODUCT_WIDTH-1:0]     product_qq;
  logic [PRODUCT_WIDTH-1:0]     product_qi;
  logic [PRODUCT_WIDTH-1:0]     product_iq;
  logic                         negate_ii;
  logic                         negate_qq;
  logic                         negate_qi;
  logic                         negate_iq;
  logic [SUM_WIDTH-1:0]         term_ii;
  logic [SUM_WIDTH-1:0]         term_qq;
  logic [SUM_WIDTH-1:0]         term_qi;
  logic [SUM_WIDTH-1:0]         term_iq;
  logic signed [SUM_WIDTH-1:0]  real_part;
  logic signed [SUM_WIDTH-1:0]  imag_part;
  logic signed [SUM_WIDTH-1:0]  real_scaled;
  logic signed [SUM_WIDTH-1:0]  imag_scaled;

  // sign and magnitude, ones' complement for negative samples
  assign shifted_i = (word[30:16] ^ {15{word[31]}}) >> level_shift;
  assign shifted_q = (word[14:0] ^ {15{word[15]}}) >> level_shift;

  always_ff @(posedge clk) begin
    current_i           <= (shifted_i > 15'(LIMIT)) ? MAGNITUDE_WIDTH'(LIMIT) : shifted_i[MAGNITUDE_WIDTH-1:0];
    current_q           <= (shifted_q > 15'(LIMIT)) ? MAGNITUDE_WIDTH'(LIMIT) : shifted_q[MAGNITUDE_WIDTH-1:0];
    current_i_negative  <= word[31];
    current_q_negative  <= word[15];
    previous_i          <= current_i;
    previous_q          <= current_q;
    previous_i_negative <= current_i_negative;
    previous_q_negative <= current_q_negative;
  end

  // x(k) conj(x(k-3)) as four magnitude products with their signs
  always_ff @(posedge clk) begin
    product_ii <= current_i * previous_i;
    product_qq <= current_q * previous_q;
    product_qi <= current_q * previous_i;
    product_iq <= current_i * previous_q;
    negate_ii  <= current_i_negative ^ previous_i_negative;
    negate_qq  <= current_q_negative ^ previous_q_negative;
    negate_qi  <= current_q_negative ^ previous_i_negative;
    negate_iq  <= !(current_i_negative ^ previous_q_negative);
  end

  assign term_ii = SUM_WIDTH'(product_ii) ^ {SUM_WIDTH{negate_ii}};
  assign term_qq = SUM_WIDTH'(product_qq) ^ {SUM_WIDTH{negate_qq}};
  assign term_qi = SUM_WIDTH'(product_qi) ^ {SUM_WIDTH{negate_qi}};
  assign term_iq = SUM_WIDTH'(product_iq) ^ {SUM_WIDTH{negate_iq}};

  assign real_part = term_ii + term_qq + SUM_WIDTH'(negate_ii) + SUM_WIDTH'(negate_qq);
  assign imag_part = term_qi + term_iq + SUM_WIDTH'(negate_qi) + SUM_WIDTH'(negate_iq);

  // dropping the low bits rounds toward minus infinity; strong pairs clip
  assign real_scaled = real_part >>> DROP;
  assign imag_scaled = imag_part >>> DROP;

  always_ff @(posedge clk) begin
    if (real_scaled > SUM_WIDTH'(TONE_LIMIT)) begin
      product_re <= TONE_WIDTH'(TONE_LIMIT);
    end else if (real_scaled < -SUM_WIDTH'(TONE_LIMIT + 1)) begin
      product_re <= -TONE_WIDTH'(TONE_LIMIT + 1);
    end else begin
      product_re <= real_scaled[TONE_WIDTH-1:0];
    end
    if (imag_scaled > SUM_WIDTH'(TONE_LIMIT)) begin
      product_im <= TONE_WIDTH'(TONE_LIMIT);
    end else if (imag_scaled < -SUM_WIDTH'(TONE_LIMIT + 1)) begin
      product_im <= -TONE_WIDTH'(TONE_LIMIT + 1);
    end else begin
      product_im <= imag_scaled[TONE_WIDTH-1:0];
    end
  end

endmodule
