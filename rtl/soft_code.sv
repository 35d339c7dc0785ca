module soft_code (
  input  logic signed [7:0] fine,
  output logic [3:0]        code
);

  logic [7:0] magnitude;
  logic [2:0] index;

  assign magnitude = fine[7] ? 8'd0 - 8'(fine) : 8'(fine);

  // nearest level, ties to the larger
  always_comb begin
    if (magnitude >= 8'd26) begin
      index = 3'd7;
    end else if (magnitude >= 8'd17) begin
      index = 3'd6;
    end else if (magnitude >= 8'd11) begin
      index = 3'd5;
    end else if (magnitude >= 8'd7) begin
      index = 3'd4;
    end else if (magnitude >= 8'd4) begin
      index = 3'd3;
    end else if (magnitude >= 8'd2) begin
      index = 3'd2;
    end else if (magnitude >= 8'd1) begin
      index = 3'd1;
    end else begin
      index = 3'd0;
    end
  end

  assign code = fine[7] ? 4'd0 - {1'b0, index} : {1'b0, index};

endmodule
