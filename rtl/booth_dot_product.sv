module booth_dot_product (
  input  logic [15:0] first_data,
  input  logic [14:0] first_magnitude,
  input  logic        first_negative,
  input  logic [15:0] second_data,
  input  logic [14:0] second_magnitude,
  input  logic        second_negative,
  input  logic [31:0] addend,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  // sum + carry = first_data * (+/- first_magnitude) + second_data * (+/- second_magnitude) + addend,
  // modulo 2^32, with signed data and unsigned magnitudes

  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 3;
  localparam int LEVELS = 6;

  // each partial product row carries its inverted sign bit in place of the sign extension,
  // and this constant adds back the -2^(16 + 2i) that every row then lacks
  localparam logic [31:0] SIGN_CORRECTION = 32'h5556_0000;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  logic [15:0] data [2];
  logic [16:0] multiplier [2];
  logic        negative [2];
  logic [16:0] selected [2][DIGITS];
  logic        row_negative [2][DIGITS];
  logic [31:0] rows [ROWS];

  assign data[0]       = first_data;
  assign data[1]       = second_data;
  assign multiplier[0] = {1'b0, first_magnitude, 1'b0};
  assign multiplier[1] = {1'b0, second_magnitude, 1'b0};
  assign negative[0]   = first_negative;
  assign negative[1]   = second_negative;

  // radix-4 booth digits and partial product rows
  for (genvar p = 0; p < 2; p++) begin : g_product
    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic [2:0]  triplet;
      logic        one;
      logic        two;
      logic [16:0] magnitude;
      logic [16:0] partial;

      assign triplet   = multiplier[p][2 * i + 2 -: 3];
      assign one       = triplet[1] ^ triplet[0];
      assign two       = (triplet == 3'b100) || (triplet == 3'b011);
      assign magnitude = one ? {data[p][15], data[p]} : (two ? {data[p], 1'b0} : 17'd0);

      assign row_negative[p][i] = triplet[2] ^ negative[p];
      assign partial            = magnitude ^ {17{row_negative[p][i]}};
      assign selected[p][i]     = {!partial[16], partial[15:0]};

      // the +1 that completes a negated row rides in the two free columns of the next row
      if (i == 0) begin : g_first
        assign rows[p * DIGITS] = 32'(selected[p][0]);
      end else begin : g_next
        assign rows[p * DIGITS + i] = (32'(selected[p][i]) << (2 * i)) | (32'(row_negative[p][i - 1]) << (2 * i - 2));
      end
    end
  end

  assign rows[2 * DIGITS]     = SIGN_CORRECTION | (32'(row_negative[0][DIGITS - 1]) << (2 * DIGITS - 2));
  assign rows[2 * DIGITS + 1] = 32'(row_negative[1][DIGITS - 1]) << (2 * DIGITS - 2);
  assign rows[2 * DIGITS + 2] = addend;

  // carry-save reduction, 19 rows to 2 in six levels
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    localparam int GROUPS = COUNT / 3;

    logic [31:0] current [COUNT];
    logic [31:0] reduced [COUNT - GROUPS];

    for (genvar r = 0; r < COUNT; r++) begin : g_input
      if (l == 0) begin : g_rows
        assign current[r] = rows[r];
      end else begin : g_previous
        assign current[r] = g_level[l - 1].reduced[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;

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
