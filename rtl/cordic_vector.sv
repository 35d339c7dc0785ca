module cordic_vector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [11:0] x_in,
  input  logic signed [11:0] y_in,
  output logic               done,
  output logic [15:0]        angle
);

  // arctan of 2^-i, full turn 2^16
  function automatic logic [13:0] arctan(input logic [3:0] i);
    case (i)
      4'd0:    arctan = 14'd8192;
      4'd1:    arctan = 14'd4836;
      4'd2:    arctan = 14'd2555;
      4'd3:    arctan = 14'd1297;
      4'd4:    arctan = 14'd651;
      4'd5:    arctan = 14'd326;
      4'd6:    arctan = 14'd163;
      4'd7:    arctan = 14'd81;
      4'd8:    arctan = 14'd41;
      4'd9:    arctan = 14'd20;
      default: arctan = 14'd10;
    endcase
  endfunction

  logic signed [14:0] x;
  logic signed [14:0] y;
  logic [3:0]         step;
  logic               busy;
  logic               shifting;
  logic signed [14:0] x_shifted;
  logic signed [14:0] y_shifted;
  logic               upward;

  assign upward = y[14];

  // an iteration takes two cycles to keep the shifter and the adder in separate paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      shifting <= 1'b0;
      done     <= 1'b0;
      step     <= '0;
      angle    <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy     <= 1'b1;
        shifting <= 1'b1;
        step     <= '0;
        angle    <= x_in[11] ? 16'h8000 : 16'h0000;
      end else if (busy) begin
        shifting <= !shifting;
        if (!shifting) begin
          angle <= angle + (16'(arctan(step)) ^ {16{upward}}) + 16'(upward);
          step  <= step + 4'd1;
          if (step == 4'd10) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    x_shifted <= x >>> step;
    y_shifted <= y >>> step;
    if (start) begin
      x <= x_in[11] ? -(15'(x_in) <<< 1) : 15'(x_in) <<< 1;
      y <= x_in[11] ? -(15'(y_in) <<< 1) : 15'(y_in) <<< 1;
    end else if (busy && !shifting) begin
      x <= x + (y_shifted ^ {15{upward}}) + 15'(upward);
      y <= y + (x_shifted ^ {15{!upward}}) + 15'(!upward);
    end
  end

endmodule
