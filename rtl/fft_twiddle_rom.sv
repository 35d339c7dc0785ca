module fft_twiddle_rom (
  input  logic        clk,
  input  logic [8:0]  index,
  output logic [14:0] real_magnitude,
  output logic        real_negative,
  output logic [14:0] imag_magnitude,
  output logic        imag_negative
);

  // twiddle W^index with W = exp(-j 2 pi / 512), given as sign and magnitude in units of 2^-14

  logic [1:0]  quadrant;
  logic [6:0]  angle;
  logic        upper_octant;
  logic [6:0]  folded_angle;
  logic [29:0] entry;
  logic [1:0]  quadrant_stage;
  logic        upper_stage;
  logic [14:0] octant_cos;
  logic [14:0] octant_sin;
  logic [14:0] phase_cos;
  logic [14:0] phase_sin;

  // octant fold
  assign quadrant     = index[8:7];
  assign angle        = index[6:0];
  assign upper_octant = angle > 7'd64;
  assign folded_angle = upper_octant ? 7'd0 - angle : angle;

  // 2^14 cos and sin of 2 pi i / 512, i = 0 to 64
  always_comb begin
    case (folded_angle)
      7'd0: entry = {15'd16384, 15'd0};
      7'd1: entry = {15'd16383, 15'd201};
      7'd2: entry = {15'd16379, 15'd402};
      7'd3: entry = {15'd16373, 15'd603};
      7'd4: entry = {15'd16364, 15'd804};
      7'd5: entry = {15'd16353, 15'd1005};
      7'd6: entry = {15'd16340, 15'd1205};
      7'd7: entry = {15'd16324, 15'd1406};
      7'd8: entry = {15'd16305, 15'd1606};
      7'd9: entry = {15'd16284, 15'd1806};
      7'd10: entry = {15'd16261, 15'd2006};
      7'd11: entry = {15'd16235, 15'd2205};
      7'd12: entry = {15'd16207, 15'd2404};
      7'd13: entry = {15'd16176, 15'd2603};
      7'd14: entry = {15'd16143, 15'd2801};
      7'd15: entry = {15'd16107, 15'd2999};
      7'd16: entry = {15'd16069, 15'd3196};
      7'd17: entry = {15'd16029, 15'd3393};
      7'd18: entry = {15'd15986, 15'd3590};
      7'd19: entry = {15'd15941, 15'd3786};
      7'd20: entry = {15'd15893, 15'd3981};
      7'd21: entry = {15'd15843, 15'd4176};
      7'd22: entry = {15'd15791, 15'd4370};
      7'd23: entry = {15'd15736, 15'd4563};
      7'd24: entry = {15'd15679, 15'd4756};
      7'd25: entry = {15'd15619, 15'd4948};
      7'd26: entry = {15'd15557, 15'd5139};
      7'd27: entry = {15'd15493, 15'd5330};
      7'd28: entry = {15'd15426, 15'd5520};
      7'd29: entry = {15'd15357, 15'd5708};
      7'd30: entry = {15'd15286, 15'd5897};
      7'd31: entry = {15'd15213, 15'd6084};
      7'd32: entry = {15'd15137, 15'd6270};
      7'd33: entry = {15'd15059, 15'd6455};
      7'd34: entry = {15'd14978, 15'd6639};
      7'd35: entry = {15'd14896, 15'd6823};
      7'd36: entry = {15'd14811, 15'd7005};
      7'd37: entry = {15'd14724, 15'd7186};
      7'd38: entry = {15'd14635, 15'd7366};
      7'd39: entry = {15'd14543, 15'd7545};
      7'd40: entry = {15'd14449, 15'd7723};
      7'd41: entry = {15'd14354, 15'd7900};
      7'd42: entry = {15'd14256, 15'd8076};
      7'd43: entry = {15'd14155, 15'd8250};
      7'd44: entry = {15'd14053, 15'd8423};
      7'd45: entry = {15'd13949, 15'd8595};
      7'd46: entry = {15'd13842, 15'd8765};
      7'd47: entry = {15'd13733, 15'd8935};
      7'd48: entry = {15'd13623, 15'd9102};
      7'd49: entry = {15'd13510, 15'd9269};
      7'd50: entry = {15'd13395, 15'd9434};
      7'd51: entry = {15'd13279, 15'd9598};
      7'd52: entry = {15'd13160, 15'd9760};
      7'd53: entry = {15'd13039, 15'd9921};
      7'd54: entry = {15'd12916, 15'd10080};
      7'd55: entry = {15'd12792, 15'd10238};
      7'd56: entry = {15'd12665, 15'd10394};
      7'd57: entry = {15'd12537, 15'd10549};
      7'd58: entry = {15'd12406, 15'd10702};
      7'd59: entry = {15'd12274, 15'd10853};
      7'd60: entry = {15'd12140, 15'd11003};
      7'd61: entry = {15'd12004, 15'd11151};
      7'd62: entry = {15'd11866, 15'd11297};
      7'd63: entry = {15'd11727, 15'd11442};
      7'd64: entry = {15'd11585, 15'd11585};
      default: entry = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    quadrant_stage <= quadrant;
    upper_stage    <= upper_octant;
    octant_cos     <= entry[29:15];
    octant_sin     <= entry[14:0];
  end

  // unfold octant, then rotate by (-j)^quadrant
  assign phase_cos = upper_stage ? octant_sin : octant_cos;
  assign phase_sin = upper_stage ? octant_cos : octant_sin;

  always_ff @(posedge clk) begin
    real_magnitude <= quadrant_stage[0] ? phase_sin : phase_cos;
    imag_magnitude <= quadrant_stage[0] ? phase_cos : phase_sin;
    real_negative  <= quadrant_stage[0] ^ quadrant_stage[1];
    imag_negative  <= !quadrant_stage[1];
  end

endmodule
