module sync_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rearm,
  input  logic        start,
  input  logic        decimated_valid,
  input  logic        lag_valid,
  input  logic [31:0] lag_current,
  input  logic [31:0] lag_064,
  input  logic [31:0] lag_512,
  input  logic [31:0] lag_576,
  input  logic [9:0]  wr_index,
  output logic        close,
  output logic [9:0]  close_index,
  output logic [15:0] phase_step,
  output logic [15:0] peak_magnitude,
  output logic        strobe
);

  // close rule
  localparam logic [6:0] STAND_LIMIT = 7'd64;
  localparam logic [9:0] POSITION_LIMIT = 10'd576;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    ANGLE,
    DONE
  } state_t;

  state_t state;
  logic   restart;
  logic   close_now;

  assign restart = !rst_n || rearm || start;

  // samples since start
  logic [6:0] counted;
  logic       sample_valid;
  logic       leaving_ready;
  logic       window_full;

  assign sample_valid  = lag_valid && state == SEARCH && !close_now;
  assign leaving_ready = counted[6];
  assign window_full   = counted >= 7'd63;

  always_ff @(posedge clk) begin
    if (restart) begin
      counted <= '0;
    end else if (sample_valid && !counted[6]) begin
      counted <= counted + 7'd1;
    end
  end

  logic               metric_valid;
  logic [10:0]        measured_tag;
  logic               above;
  logic [17:0]        magnitude;
  logic [2:0]         shift;
  logic signed [11:0] correlation_re;
  logic signed [11:0] correlation_im;
  logic [2:0]         search_shift;

  lag_correlator #(
    .SUM_WIDTH   (31),
    .SUM_LOW     (16),
    .SHIFT_STEPS (6),
    .EVERY_SAMPLE(1'b1),
    .TAG_WIDTH   (11)
  ) u_correlator (
    .clk           (clk),
    .clear         (restart),
    .sample_valid  (sample_valid),
    .recent_in     (lag_current),
    .lagged_in     (lag_512),
    .recent_out    (leaving_ready ? lag_064 : 32'd0),
    .lagged_out    (leaving_ready ? lag_576 : 32'd0),
    .tag_in        ({window_full, wr_index}),
    .minimum_shift (search_shift),
    .scale         (12'd0),
    .metric_valid  (metric_valid),
    .tag_out       (measured_tag),
    .above         (above),
    .magnitude     (magnitude),
    .shift         (shift),
    .correlation_re(correlation_re),
    .correlation_im(correlation_im)
  );

  // a measurement is applied five cycles after the second lag_valid that follows it, so the state
  // seen at any lag_valid covers exactly the positions up to three samples back.
  logic [2:0] window_slot;
  logic       result_pending;
  logic       apply;

  always_ff @(posedge clk) begin
    if (restart) begin
      window_slot    <= 3'd7;
      result_pending <= 1'b0;
    end else begin
      if (lag_valid) begin
        window_slot <= '0;
      end else if (window_slot != 3'd7) begin
        window_slot <= window_slot + 3'd1;
      end
      if (metric_valid && measured_tag[10]) begin
        result_pending <= 1'b1;
      end else if (apply) begin
        result_pending <= 1'b0;
      end
    end
  end

  assign apply = result_pending && window_slot == 3'd4 && state == SEARCH;

  // running arg max, compared at the coarser of the two scales
  logic               have_peak;
  logic               peak_qualified;
  logic [17:0]        peak_level;
  logic [9:0]         peak_index;
  logic signed [11:0] peak_re;
  logic signed [11:0] peak_im;
  logic [6:0]         stand;
  logic [9:0]         positions;
  logic [2:0]         common_shift;
  logic [17:0]        candidate_level;
  logic [17:0]        standing_level;
  logic               candidate_wins;

  function automatic logic [17:0] coarsen(input logic [17:0] level, input logic [2:0] steps);
    case (steps)
      3'd0:    coarsen = level;
      3'd1:    coarsen = level >> 8;
      3'd2:    coarsen = level >> 16;
      default: coarsen = '0;
    endcase
  endfunction

  assign common_shift    = shift > search_shift ? shift : search_shift;
  assign candidate_level = coarsen(magnitude, common_shift - shift);
  assign standing_level  = coarsen(peak_level, common_shift - search_shift);
  assign candidate_wins  = !have_peak || (above && !peak_qualified)
                           || (above == peak_qualified && candidate_level > standing_level);

  always_ff @(posedge clk) begin
    if (restart) begin
      have_peak      <= 1'b0;
      peak_qualified <= 1'b0;
      peak_level     <= '0;
      stand          <= '0;
      positions      <= '0;
      search_shift   <= '0;
    end else if (apply) begin
      positions    <= positions + 10'd1;
      search_shift <= common_shift;
      if (candidate_wins) begin
        have_peak      <= 1'b1;
        peak_qualified <= above;
        peak_level     <= candidate_level;
        stand          <= '0;
      end else begin
        peak_level <= standing_level;
        if (peak_qualified && stand != STAND_LIMIT) begin
          stand <= stand + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (apply && candidate_wins) begin
      peak_index <= measured_tag[9:0];
      peak_re    <= correlation_re;
      peak_im    <= correlation_im;
    end
  end

  // close and angle
  logic        angle_done;
  logic [15:0] angle;
  logic [16:0] rounded_angle;

  // the decision rests only on positions already measured, so it is taken when the next sample
  // leaves the decimator, which keeps the strobe a fixed few cycles behind that sample
  assign close_now = decimated_valid && state == SEARCH && (stand == STAND_LIMIT || positions >= POSITION_LIMIT);

  cordic_vector u_angle (
    .clk  (clk),
    .rst_n(rst_n),
    .start(close_now),
    .x_in (peak_re),
    .y_in (peak_im),
    .done (angle_done),
    .angle(angle)
  );

  // outputs
  assign rounded_angle = {angle[15], angle} + 17'd256;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      strobe         <= 1'b0;
      close          <= 1'b0;
      close_index    <= '0;
      phase_step     <= '0;
      peak_magnitude <= '0;
    end else begin
      strobe <= close_now;
      close  <= 1'b0;
      if (rearm) begin
        state <= IDLE;
      end else if (start) begin
        state <= SEARCH;
      end else begin
        case (state)
          SEARCH: begin
            if (close_now) begin
              state          <= ANGLE;
              close_index    <= peak_index + 10'd513;
              peak_magnitude <= {peak_qualified, search_shift, peak_level[17:6]};
            end
          end
          ANGLE: begin
            if (angle_done) begin
              state      <= DONE;
              close      <= 1'b1;
              phase_step <= 16'($signed(rounded_angle[16:9]));
            end
          end
          default: ;
        endcase
      end
    end
  end

endmodule
