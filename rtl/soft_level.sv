module soft_level (
  input  logic [3:0]        code,
  output logic signed [6:0] level
);

  logic [2:0] index;
  logic [5:0] magnitude;

  // -8 is never written and reads as -7
  assign index = code[3] ? ((code == 4'b1000) ? 3'd7 : 3'(4'd0 - code)) : code[2:0];

  // levels in quarter steps
  always_comb begin
    case (index)
      3'd0:    magnitude = 6'd0;
      3'd1:    magnitude = 6'd1;
      3'd2:    magnitude = 6'd3;
      3'd3:    magnitude = 6'd5;
      3'd4:    magnitude = 6'd8;
      3'd5:    magnitude = 6'd13;
      3'd6:    magnitude = 6'd20;
      default: magnitude = 6'd32;
    endcase
  end

  assign level = code[3] ? -7'(magnitude) : 7'(magnitude);

endmodule
