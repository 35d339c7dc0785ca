module cordic_rotate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_last,
  input  logic signed [15:0] in_x,
  input  logic signed [15:0] in_y,
  input  logic [15:0]        in_angle,
  output logic               out_valid,
  output logic               out_last,
  output logic signed [15:0] out_x,
  output logic signed [15:0] out_y
);

  // micro-rotations after the quarter turn
  localparam int STAGES = 9;

  // arctan of 2^-i, full turn 2^15
  function automatic logic [12:0] arctan(input int i);
    case (i)
      1:       arctan = 13'd2418;
      2:       arctan = 13'd1278;
      3:       arctan = 13'd649;
      4:       arctan = 13'd326;
      5:       arctan = 13'd163;
      6:       arctan = 13'd81;
      7:       arctan = 13'd41;
      8:       arctan = 13'd20;
      default: arctan = 13'd10;
    endcase
  endfunction

  logic [STAGES:0]              valid;
  logic [STAGES:0]              last;
  logic signed [STAGES:0][14:0] x;
  logic signed [STAGES:0][14:0] y;
  logic signed [STAGES-1:0][12:0] z;
  logic [1:0]                   quadrant;
  logic [14:0]                  centred;
  logic signed [14:0]           narrow_x;
  logic signed [14:0]           narrow_y;

  // the two lowest input bits lie below the converter's resolution and are dropped.
  assign centred  = in_angle[15:1] + 15'h1000;
  assign quadrant = centred[14:13];
  assign narrow_x = 15'($signed(in_x[15:2]));
  assign narrow_y = 15'($signed(in_y[15:2]));

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0:    begin x[0] <= narrow_x;  y[0] <= narrow_y;  end
      2'd1:    begin x[0] <= -narrow_y; y[0] <= narrow_x;  end
      2'd2:    begin x[0] <= -narrow_x; y[0] <= -narrow_y; end
      default: begin x[0] <= narrow_y;  y[0] <= -narrow_x; end
    endcase
    z[0] <= $signed(centred[12:0]) - 13'sd4096;
  end

  for (genvar i = 1; i <= STAGES; i++) begin : g_stage
    logic signed [14:0] x_shifted;
    logic signed [14:0] y_shifted;
    logic               clockwise;

    assign x_shifted = $signed(x[i-1]) >>> i;
    assign y_shifted = $signed(y[i-1]) >>> i;
    assign clockwise = z[i-1][12];

    // one adder per rail
    always_ff @(posedge clk) begin
      x[i] <= x[i-1] + (y_shifted ^ {15{!clockwise}}) + 15'(!clockwise);
      y[i] <= y[i-1] + (x_shifted ^ {15{clockwise}}) + 15'(clockwise);
    end

    if (i < STAGES) begin : g_angle
      always_ff @(posedge clk) begin
        z[i] <= z[i-1] + ($signed(arctan(i)) ^ {13{!clockwise}}) + 13'(!clockwise);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      last  <= '0;
    end else begin
      valid <= {valid[STAGES-1:0], in_valid};
      last  <= {last[STAGES-1:0], in_valid && in_last};
    end
  end

  // output, gain 0.58222
  assign out_valid = valid[STAGES];
  assign out_last  = last[STAGES];
  assign out_x     = {x[STAGES], 1'b0};
  assign out_y     = {y[STAGES], 1'b0};

endmodule
