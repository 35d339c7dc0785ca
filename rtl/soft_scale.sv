module soft_scale (
  input  logic signed [15:0] value,
  input  logic [1:0]         shift,
  output logic [3:0]         scaled
);

  logic signed [15:0] coarse;
  logic signed [4:0]  limited;
  logic signed [5:0]  rounded;

  always_comb begin
    case (shift)
      2'd1:    coarse = value >>> 1;
      2'd2:    coarse = value >>> 2;
      default: coarse = value >>> 3;
    endcase
  end

  // halve with rounding after limiting to five bits, then drop -8
  always_comb begin
    if (coarse > 16'sd15) begin
      limited = 5'sd15;
    end else if (coarse < -16'sd16) begin
      limited = -5'sd16;
    end else begin
      limited = coarse[4:0];
    end
  end

  assign rounded = (6'(limited) + 6'sd1) >>> 1;

  always_comb begin
    if (rounded > 6'sd7) begin
      scaled = 4'd7;
    end else if (rounded < -6'sd7) begin
      scaled = 4'b1001;
    end else begin
      scaled = rounded[3:0];
    end
  end

endmodule
