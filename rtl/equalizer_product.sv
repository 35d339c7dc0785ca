module equalizer_product #(
  parameter int WIDTH = 9,
  parameter int ROUNDING = 4
) (
  input  logic signed [WIDTH-1:0] multiplicand_0,
  input  logic signed [WIDTH-1:0] multiplier_0,
  input  logic signed [WIDTH-1:0] multiplicand_1,
  input  logic signed [WIDTH-1:0] multiplier_1,
  input  logic                    negate_1,
  output logic [2*WIDTH:0]        sum,
  output logic [2*WIDTH:0]        carry
);

  // sum + carry = multiplicand_0 multiplier_0 +- multiplicand_1 multiplier_1 + ROUNDING, modulo
  // 2^(2 WIDTH + 1), with multiplicands clear of the most negative value so that twice one fits
  // WIDTH + 1 bits

  localparam int TOTAL = 2 * WIDTH + 1;
  localparam int DIGITS = (WIDTH + 1) / 2;
  localparam int ROWS = 2 * DIGITS + 2;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LEVELS = levels();

  // every row carries ~sign in place of its sign extension, and the constant takes back 2^WIDTH
  // of each row and adds half the rounding
  // the +1 bits of the negated rows sit at even positions, so each half of the rounding must have
  // its bits at odd positions below 2 DIGITS
  function automatic logic [TOTAL-1:0] correction();
    logic [TOTAL-1:0] value;
    value = TOTAL'(ROUNDING / 2);
    for (int i = 0; i < DIGITS; i++) begin
      value = value - TOTAL'(2) * (TOTAL'(1) << (WIDTH + 2 * i));
    end
    return value;
  endfunction

  logic signed [WIDTH-1:0] multiplicand [2];
  logic [2*DIGITS:0]       multiplier [2];
  logic                    negative [2];
  logic [TOTAL-1:0]        rows [ROWS];
  logic [TOTAL-1:0]        flips [2];

  assign multiplicand[0] = multiplicand_0;
  assign multiplicand[1] = multiplicand_1;
  assign multiplier[0]   = {(2 * DIGITS)'(multiplier_0), 1'b0};
  assign multiplier[1]   = {(2 * DIGITS)'(multiplier_1), 1'b0};
  assign negative[0]     = 1'b0;
  assign negative[1]     = negate_1;

  // radix-4 booth digits and partial product rows
  for (genvar p = 0; p < 2; p++) begin : g_product
    logic [DIGITS-1:0] flip;

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic [2:0]     triplet;
      logic           one;
      logic           two;
      logic [WIDTH:0] magnitude;
      logic [WIDTH:0] partial;

      assign triplet   = multiplier[p][2 * i + 2 -: 3];
      assign one       = triplet[1] ^ triplet[0];
      assign two       = (triplet == 3'b100) || (triplet == 3'b011);
      assign magnitude = one ? (WIDTH + 1)'(multiplicand[p]) : (two ? {multiplicand[p], 1'b0} : '0);
      assign flip[i]   = triplet[2] ^ negative[p];
      assign partial   = magnitude ^ {(WIDTH + 1){flip[i]}};

      assign rows[p * DIGITS + i] = TOTAL'({!partial[WIDTH], partial[WIDTH-1:0]}) << (2 * i);
    end

    // the +1 of every negated row
    always_comb begin
      flips[p] = '0;
      for (int i = 0; i < DIGITS; i++) begin
        flips[p][2 * i] = flip[i];
      end
    end
  end

  assign rows[2 * DIGITS]     = correction() | flips[0];
  assign rows[2 * DIGITS + 1] = flips[1] | TOTAL'(ROUNDING / 2);

  // carry-save reduction to two rows
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    localparam int GROUPS = COUNT / 3;

    logic [TOTAL-1:0] current [COUNT];
    logic [TOTAL-1:0] reduced [COUNT - GROUPS];

    for (genvar r = 0; r < COUNT; r++) begin : g_input
      if (l == 0) begin : g_rows
        assign current[r] = rows[r];
      end else begin : g_previous
        assign current[r] = g_level[l - 1].reduced[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [TOTAL-1:0] a;
      logic [TOTAL-1:0] b;
      logic [TOTAL-1:0] c;

      assign a = current[3 * g];
      assign b = current[3 * g + 1];
      assign c = current[3 * g + 2];

      assign reduced[2 * g]     = a ^ b ^ c;
      assign reduced[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign reduced[r - GROUPS] = current[r];
    end
  end

  assign sum   = g_level[LEVELS - 1].reduced[0];
  assign carry = g_level[LEVELS - 1].reduced[1];

endmodule
