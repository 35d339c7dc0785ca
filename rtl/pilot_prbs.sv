module pilot_prbs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [6:0] cell_id,
  input  logic [1:0] segment,
  input  logic [3:0] subchannel,
  output logic       ready,
  output logic [3:0] lower_bits,
  output logic [3:0] upper_bits
);

  // 60 steps of x^11 + x^9 + 1 as a matrix over GF(2), row k gives bit k
  function automatic logic [10:0] jump_row(input int k);
    case (k)
      0: return 11'b01011101100;
      1: return 11'b10111011000;
      2: return 11'b00110110001;
      3: return 11'b01101100010;
      4: return 11'b11011000100;
      5: return 11'b11110001001;
      6: return 11'b10100010011;
      7: return 11'b00000100111;
      8: return 11'b00001001110;
      9: return 11'b00010011100;
      default: return 11'b00100111000;
    endcase
  endfunction

  // cell id within the segment
  logic [6:0] cell_number;

  always_comb begin
    if (cell_id >= 7'd76) begin
      cell_number = cell_id - 7'd76;
    end else if (cell_id >= 7'd38) begin
      cell_number = cell_id - 7'd38;
    end else begin
      cell_number = cell_id;
    end
  end

  // register word at bit 4 j, four steps a cycle
  logic [10:0] origin;
  logic [10:0] lower_word;
  logic [10:0] upper_word;
  logic [3:0]  position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (start) begin
      position <= '0;
    end else if (subchannel < position) begin
      position <= '0;
    end else if (subchannel != position) begin
      position <= position + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      origin     <= {3'b111, segment, cell_number[5:0]};
      lower_word <= {3'b111, segment, cell_number[5:0]};
    end else if (subchannel < position) begin
      lower_word <= origin;
    end else if (subchannel != position) begin
      lower_word <= {lower_word[6:0], lower_bits[0], lower_bits[1], lower_bits[2], lower_bits[3]};
    end
  end

  // clusters 15 to 29 use the bits 60 further on
  always_comb begin
    for (int k = 0; k < 11; k++) begin
      upper_word[k] = ^(jump_row(k) & lower_word);
    end
  end

  assign ready         = subchannel == position;
  assign lower_bits[0] = lower_word[10] ^ lower_word[8];
  assign lower_bits[1] = lower_word[9] ^ lower_word[7];
  assign lower_bits[2] = lower_word[8] ^ lower_word[6];
  assign lower_bits[3] = lower_word[7] ^ lower_word[5];
  assign upper_bits[0] = upper_word[10] ^ upper_word[8];
  assign upper_bits[1] = upper_word[9] ^ upper_word[7];
  assign upper_bits[2] = upper_word[8] ^ upper_word[6];
  assign upper_bits[3] = upper_word[7] ^ upper_word[5];

endmodule
