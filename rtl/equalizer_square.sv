module equalizer_square (
  input  logic signed [7:0] value,
  output logic [14:0]       square
);

  // x^2 = sum of x_i 4^i + sum over i < j of x_i x_j 2^(i + j + 1), on the magnitude
  logic [7:0]  magnitude;
  logic [14:0] rows [8];

  assign magnitude = value[7] ? 8'(-value) : value;

  for (genvar i = 0; i < 8; i++) begin : g_row
    if (i == 7) begin : g_last
      assign rows[i] = magnitude[7] ? (15'd1 << 14) : 15'd0;
    end else begin : g_inner
      assign rows[i] = magnitude[i] ? (15'({magnitude[7:i + 1], 2'b01}) << (2 * i)) : 15'd0;
    end
  end

  always_comb begin
    square = '0;
    for (int i = 0; i < 8; i++) begin
      square = square + rows[i];
    end
  end

endmodule
