module sync_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rearm,
  input  logic        enable,
  input  logic [31:0] threshold,
  input  logic        lag_valid,
  input  logic [31:0] lag_current,
  input  logic [31:0] lag_170,
  input  logic [31:0] lag_340,
  input  logic [31:0] lag_510,
  input  logic [10:0] fill,
  output logic        hit,
  output logic [9:0]  hit_index
);

  // ring index of each sample
  logic [9:0] sample_index;
  logic       sample_valid;

  assign sample_valid = lag_valid && !rearm;

  always_ff @(posedge clk) begin
    if (!rst_n || rearm) begin
      sample_index <= 10'h3ff;
    end else if (lag_valid) begin
      sample_index <= sample_index + 10'd1;
    end
  end

  // lambda squared in Q0.16, top 12 bits, saturated below one half
  logic [11:0] scale;

  assign scale = threshold[15] ? 12'h7ff : threshold[15:4];

  // correlation at lag 170
  logic        metric_valid;
  logic        above;
  logic [10:0] measured_tag;

  lag_correlator #(
    .SUM_WIDTH   (34),
    .SUM_LOW     (17),
    .SHIFT_STEPS (7),
    .EVERY_SAMPLE(1'b0),
    .TAG_WIDTH   (11)
  ) u_correlator (
    .clk           (clk),
    .clear         (!rst_n || rearm),
    .sample_valid  (sample_valid),
    .recent_in     (lag_current),
    .lagged_in     (lag_170),
    .recent_out    (lag_340),
    .lagged_out    (lag_510),
    .tag_in        ({fill >= 11'd510, sample_index + 10'd1}),
    .minimum_shift (3'd0),
    .scale         (scale),
    .metric_valid  (metric_valid),
    .tag_out       (measured_tag),
    .above         (above),
    .magnitude     (),
    .shift         (),
    .correlation_re(),
    .correlation_im()
  );

  // crossing from below after 16 measured samples below in a row, with a full window at each.
  // once a full window has been above without a hit, as after a restart inside a preamble, 32 are
  // needed, because noise can lift the falling metric of the preamble's tail back across.
  localparam logic [5:0] QUIET_FIRST   = 6'd16;
  localparam logic [5:0] QUIET_SAMPLES = 6'd32;

  logic [5:0] quiet;
  logic       tail;
  logic       fired;

  always_ff @(posedge clk) begin
    if (!rst_n || rearm) begin
      quiet     <= '0;
      tail      <= 1'b0;
      fired     <= 1'b0;
      hit       <= 1'b0;
      hit_index <= '0;
    end else begin
      hit <= 1'b0;
      if (metric_valid && measured_tag[10]) begin
        if (above) begin
          quiet <= '0;
          tail  <= 1'b1;
        end else if (quiet != QUIET_SAMPLES) begin
          quiet <= quiet + 6'd1;
        end
      end
      if (metric_valid && above && quiet >= (tail ? QUIET_SAMPLES : QUIET_FIRST) && enable && !fired) begin
        fired     <= 1'b1;
        hit       <= 1'b1;
        hit_index <= measured_tag[9:0];
      end
    end
  end

endmodule
