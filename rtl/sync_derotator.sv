module sync_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rearm,
  input  logic [15:0] phase_step,
  input  logic        phase_load,
  input  logic        load_start,
  input  logic [9:0]  load_first_index,
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  input  logic        in_last,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_last
);

  // an offset below half a tone keeps the step within -64 to 64, so eight bits carry it.
  logic [7:0]  step;
  logic        referenced;
  logic [9:0]  base_index;
  logic [15:0] base_phase;
  logic [15:0] phase;

  // phase at each load start
  logic [2:0]  start_stage;
  logic [9:0]  distance;
  logic [9:0]  first_index;
  logic        first_of_frame;
  logic [15:0] partial_low;
  logic [10:0] partial_high;
  logic [15:0] advance;
  logic [15:0] start_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_stage <= '0;
    end else begin
      start_stage <= {start_stage[1:0], load_start};
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      distance       <= load_first_index - base_index;
      first_index    <= load_first_index;
      first_of_frame <= !referenced;
    end
    partial_low  <= 16'($signed(step) * $signed({1'b0, distance[4:0]}));
    partial_high <= 11'($signed(step) * $signed({1'b0, distance[9:5]}));
    advance      <= partial_low + {partial_high, 5'd0};
  end

  assign start_phase = first_of_frame ? 16'd0 : base_phase - advance;

  always_ff @(posedge clk) begin
    if (!rst_n || rearm) begin
      step       <= '0;
      referenced <= 1'b0;
      base_index <= '0;
      base_phase <= '0;
      phase      <= '0;
    end else begin
      if (phase_load) begin
        step       <= phase_step[7:0];
        referenced <= 1'b0;
      end
      if (start_stage[2]) begin
        base_index <= first_index;
        base_phase <= start_phase;
        phase      <= start_phase;
        referenced <= 1'b1;
      end else if (in_valid) begin
        phase <= phase - 16'($signed(step));
      end
    end
  end

  // rotation
  cordic_rotate u_rotate (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_last  (in_last),
    .in_x     (in_sample[31:16]),
    .in_y     (in_sample[15:0]),
    .in_angle (phase),
    .out_valid(out_valid),
    .out_last (out_last),
    .out_x    (out_i),
    .out_y    (out_q)
  );

endmodule
