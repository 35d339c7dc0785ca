module soft_scale (
  input  logic signed [15:0] value,
  input  logic [1:0]         shift,
  output logic [3:0]         scaled
);

  logic signed [16:0] halves;
  logic signed [7:0]  limited;
  logic signed [8:0]  quarters;

  // value / 2^(shift - 1) in halves
  always_comb begin
    case (shift)
      2'd1:    halves = 17'(value) <<< 1;
      2'd2:    halves = 17'(value);
      default: halves = 17'(value) >>> 1;
    endcase
  end

  // limit, then round to quarter steps of the value / 2^(shift + 1)
  always_comb begin
    if (halves > 17'sd127) begin
      limited = 8'sd127;
    end else if (halves < -17'sd128) begin
      limited = -8'sd128;
    end else begin
      limited = halves[7:0];
    end
  end

  assign quarters = (9'(limited) + 9'sd1) >>> 1;

  soft_code u_code (
    .fine(quarters[7:0]),
    .code(scaled)
  );

endmodule
