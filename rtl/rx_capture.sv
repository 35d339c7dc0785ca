module rx_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  rx_data,
  input  logic        rx_frame,
  output logic [23:0] sample,
  output logic        sample_valid
);

  // capture flops
  logic [6:0] rise_data;
  logic [6:0] fall_data;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_data <= '0;
    end else begin
      fall_data <= {rx_frame, rx_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_data <= '0;
    end else begin
      rise_data <= {rx_frame, rx_data};
    end
  end

  // beat window, oldest first
  logic [4:0]      beat_frame;
  logic [4:0][5:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_frame <= '0;
    end else begin
      beat_frame <= {fall_data[6], rise_data[6], beat_frame[4:2]};
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= {fall_data[5:0], rise_data[5:0], beat_data[4:2]};
  end

  // rise beats pass slot 1 and fall beats slot 0, so beat 0 may come on either edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= beat_frame[1] || beat_frame[0];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_frame[1]) begin
      sample <= {beat_data[1], beat_data[2], beat_data[3], beat_data[4]};
    end else if (beat_frame[0]) begin
      sample <= {beat_data[0], beat_data[1], beat_data[2], beat_data[3]};
    end
  end

endmodule
