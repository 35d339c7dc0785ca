module chan_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_start,
  input  logic [6:0]  cell_id,
  input  logic [1:0]  segment,
  input  logic [2:0]  offset,
  input  logic [4:0]  exponent_a,
  input  logic [4:0]  exponent_b,
  input  logic [7:0]  symbol_index,
  input  logic        slot_req_valid,
  output logic        slot_req_ready,
  input  logic [3:0]  slot_req_subchannel,
  input  logic        slot_req_qam16,
  input  logic        slot_req_keep,
  input  logic        slot_req_from_kept,
  output logic        busy,
  output logic        chan_rd_en,
  output logic [8:0]  chan_rd_addr,
  input  logic [31:0] chan_rd_data,
  output logic        chan_wr_en,
  output logic [8:0]  chan_wr_addr,
  output logic [31:0] chan_wr_data,
  output logic        tone_rd_en,
  output logic [8:0]  tone_rd_addr,
  input  logic [31:0] tone_rd_data,
  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [15:0] soft_data,
  output logic        soft_qam16,
  output logic        soft_slot_end
);

  // fields of the tag that travels with every tone read
  localparam int TAG_WIDTH    = 9;
  localparam int TAG_SECOND   = 4;
  localparam int TAG_UPPER    = 5;
  localparam int TAG_QAM16    = 6;
  localparam int TAG_PILOT    = 7;
  localparam int TAG_NEGATIVE = 8;

  // soft words that may be in flight, the depth of the output fifo
  localparam int FIFO_DEPTH = 8;
  localparam logic [3:0] CREDITS = 4'(FIFO_DEPTH);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREPASS,
    STATE_DRAIN,
    STATE_LEVEL,
    STATE_SCALE,
    STATE_PENDING,
    STATE_SETTLE,
    STATE_FETCH
  } state_t;

  state_t state;
  state_t state_next;
  logic   fetch;
  logic   pipe_active;
  logic   slot_accept;
  logic   prepass_phase;

  assign slot_accept   = slot_req_valid && slot_req_ready;
  assign prepass_phase = (state == STATE_PREPASS) || (state == STATE_DRAIN);

  // pair parameters
  logic signed [2:0] mu;
  logic [4:0]        align_a;
  logic [4:0]        align_b;
  logic [2:0]        step_a;
  logic [2:0]        step_b;
  logic [4:0]        exponent_max;
  logic [5:0]        step_product;

  assign exponent_max = (exponent_a > exponent_b) ? exponent_a : exponent_b;
  assign step_product = offset * symbol_index[2:0];

  // the integer offset turns symbol n by n mu eighths of a turn, removed from both symbols
  always_ff @(posedge clk) begin
    if (pair_start) begin
      mu      <= offset;
      align_a <= exponent_max - exponent_a;
      align_b <= exponent_max - exponent_b;
      step_a  <= step_product[2:0];
      step_b  <= step_product[2:0] + offset;
    end
  end

  // level of the pair from the mean of the pilots' log powers
  logic [11:0] pilot_halves;
  logic [15:0] level_product;
  logic [3:0]  level;
  logic [3:0]  level_term;
  logic        round_odd;
  logic [5:0]  shift_sum_a;
  logic [5:0]  shift_sum_b;
  logic [4:0]  shift_a;
  logic [4:0]  shift_b;

  // 17 / 4096 of the sum over 120 pilots is the mean, as 1 / 241
  assign level_product = (16'(pilot_halves) << 4) + 16'(pilot_halves);
  assign level         = level_product[15:12];
  assign shift_sum_a   = 6'(align_a) + 6'(level_term);
  assign shift_sum_b   = 6'(align_b) + 6'(level_term);

  // tone words are scaled by 2^-7 for the prepass and by 2^(-4 - floor(level / 2)) for slots
  always_ff @(posedge clk) begin
    if (pair_start) begin
      level_term <= 4'd11;
      round_odd  <= 1'b0;
    end else if (state == STATE_LEVEL) begin
      level_term <= 4'(level[3:1]) + 4'd8;
      round_odd  <= level[0];
    end
  end

  always_ff @(posedge clk) begin
    shift_a <= shift_sum_a[5] ? 5'd31 : shift_sum_a[4:0];
    shift_b <= shift_sum_b[5] ? 5'd31 : shift_sum_b[4:0];
  end

  // pilot sequence
  logic       prbs_ready;
  logic [3:0] lower_bits;
  logic [3:0] upper_bits;
  logic [3:0] subchannel;

  pilot_prbs u_pilot_prbs (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (pair_start),
    .cell_id   (cell_id),
    .segment   (segment),
    .subchannel(subchannel),
    .ready     (prbs_ready),
    .lower_bits(lower_bits),
    .upper_bits(upper_bits)
  );

  // slot request
  logic [3:0] pending_subchannel;
  logic       pending_qam16;
  logic       pending_keep;
  logic       pending_from_kept;
  logic       slot_qam16;
  logic       keep_active;
  logic       from_kept_active;
  logic       pair_valid;
  logic       drain_needed;
  logic       slot_load;

  assign drain_needed = pending_keep || pending_from_kept || keep_active || from_kept_active;
  assign slot_load    = (state == STATE_PENDING) && (!drain_needed || !pipe_active);

  always_ff @(posedge clk) begin
    if (slot_accept) begin
      pending_subchannel <= slot_req_subchannel;
      pending_qam16      <= slot_req_qam16;
      pending_keep       <= slot_req_keep;
      pending_from_kept  <= slot_req_from_kept;
    end
  end

  // cluster tones
  logic       upper;
  logic [4:0] item;
  logic [4:0] data_index;
  logic [3:0] data_position;
  logic       item_pilot;
  logic       item_second;
  logic [3:0] item_tone;

  assign data_index        = item - 5'd4;
  assign data_position = (data_index >= 5'd12) ? 4'(data_index - 5'd12) : data_index[3:0];

  always_comb begin
    item_pilot  = 1'b0;
    item_second = 1'b0;
    item_tone   = '0;
    if (item < 5'd4) begin
      item_pilot  = 1'b1;
      item_second = (item[1:0] == 2'd1) || (item[1:0] == 2'd2);
      item_tone   = {item[1:0], 2'b00};
    end else if (keep_active) begin
      // kept slots take both symbols of a tone together, so one word holds them
      case (data_index)
        5'd0: begin
          item_second = 1'b1;
          item_tone   = 4'd0;
        end
        5'd1: item_tone = 4'd1;
        5'd2: begin
          item_second = 1'b1;
          item_tone   = 4'd1;
        end
        5'd3: item_tone = 4'd2;
        5'd4: begin
          item_second = 1'b1;
          item_tone   = 4'd2;
        end
        5'd5: item_tone = 4'd3;
        5'd6: begin
          item_second = 1'b1;
          item_tone   = 4'd3;
        end
        5'd7: item_tone = 4'd4;
        5'd8: item_tone = 4'd5;
        5'd9: begin
          item_second = 1'b1;
          item_tone   = 4'd5;
        end
        5'd10: item_tone = 4'd6;
        5'd11: begin
          item_second = 1'b1;
          item_tone   = 4'd6;
        end
        5'd12: item_tone = 4'd7;
        5'd13: begin
          item_second = 1'b1;
          item_tone   = 4'd7;
        end
        5'd14: item_tone = 4'd8;
        5'd15: item_tone = 4'd9;
        5'd16: begin
          item_second = 1'b1;
          item_tone   = 4'd9;
        end
        5'd17: item_tone = 4'd10;
        5'd18: begin
          item_second = 1'b1;
          item_tone   = 4'd10;
        end
        5'd19: item_tone = 4'd11;
        5'd20: begin
          item_second = 1'b1;
          item_tone   = 4'd11;
        end
        5'd21: begin
          item_second = 1'b1;
          item_tone   = 4'd12;
        end
        5'd22: item_tone = 4'd13;
        default: begin
          item_second = 1'b1;
          item_tone   = 4'd13;
        end
      endcase
    end else if (data_index >= 5'd12) begin
      item_second = 1'b1;
      item_tone   = data_position + 4'(data_position >= 4'd4) + 4'(data_position >= 4'd7);
    end else begin
      item_tone = data_position + 4'd1 + 4'(data_position == 4'd11);
    end
  end

  // first bins of the slot's two clusters
  logic [8:0] fourteen_subchannel;
  logic [8:0] base_lower;
  logic [8:0] base_upper;
  logic       base_stale;

  assign fourteen_subchannel = {1'b0, subchannel, 4'b0000} - {4'b0000, subchannel, 1'b0};

  always_ff @(posedge clk) begin
    base_upper <= fourteen_subchannel + 9'd1 - 9'(mu);
    base_lower <= fourteen_subchannel - 9'd210 - 9'(mu);
  end

  // tone reads, data tones at most every second cycle for the one multiplier
  logic [3:0] credits;
  logic       fifo_pop;
  logic       fetch_phase;
  logic       item_emits;
  logic       item_equalized;
  logic       equalized_last;
  logic       last_prepass;
  logic       last_slot_item;
  logic [8:0] address;
  logic       negative;
  logic       read_chan;

  assign fetch_phase    = ((state == STATE_PREPASS) || (state == STATE_FETCH)) && !base_stale;
  assign item_equalized = (state == STATE_FETCH) && !item_pilot && !from_kept_active;
  assign item_emits     = (state == STATE_FETCH) && !item_pilot && !keep_active;
  assign fetch          = fetch_phase && !(item_equalized && equalized_last) && !(item_emits && (credits == 4'd0));
  assign last_prepass   = (subchannel == 4'd14) && upper && (item == 5'd3);
  assign last_slot_item = upper && (item == 5'd27);
  assign address        = (upper ? base_upper : base_lower) + 9'(item_tone);
  assign negative       = item_pilot && (upper ? upper_bits[item[1:0]] : lower_bits[item[1:0]]);
  assign read_chan      = !item_second || from_kept_active;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (slot_accept) begin
          state_next = STATE_PENDING;
        end
      end
      STATE_PREPASS: begin
        if (fetch && last_prepass) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (!pipe_active) begin
          state_next = STATE_LEVEL;
        end
      end
      STATE_LEVEL: begin
        state_next = STATE_SCALE;
      end
      STATE_SCALE: begin
        state_next = STATE_IDLE;
      end
      STATE_PENDING: begin
        if (slot_load) begin
          state_next = STATE_SETTLE;
        end
      end
      STATE_SETTLE: begin
        if (prbs_ready) begin
          state_next = STATE_FETCH;
        end
      end
      default: begin
        if (fetch && last_slot_item) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
    if (pair_start) begin
      state_next = STATE_PREPASS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      pair_valid       <= 1'b0;
      slot_req_ready   <= 1'b0;
      busy             <= 1'b0;
      credits          <= CREDITS;
      equalized_last   <= 1'b0;
      keep_active      <= 1'b0;
      from_kept_active <= 1'b0;
      base_stale       <= 1'b0;
    end else begin
      state          <= state_next;
      slot_req_ready <= (state_next == STATE_IDLE) && (pair_valid || (state == STATE_SCALE));
      busy           <= pair_start || slot_accept || (state != STATE_IDLE) || pipe_active;
      credits        <= credits - 4'(fetch && item_emits) + 4'(fifo_pop);
      equalized_last <= fetch && item_equalized;
      base_stale     <= 1'b0;
      if (pair_start) begin
        pair_valid       <= 1'b0;
        base_stale       <= 1'b1;
        keep_active      <= 1'b0;
        from_kept_active <= 1'b0;
      end else if (state == STATE_SCALE) begin
        pair_valid <= 1'b1;
      end
      if (slot_load) begin
        keep_active      <= pending_keep;
        from_kept_active <= pending_from_kept;
      end
      if (fetch && (state == STATE_PREPASS) && (item == 5'd3) && upper) begin
        base_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      subchannel <= '0;
      upper      <= 1'b0;
      item       <= '0;
    end else if (slot_load) begin
      subchannel <= pending_subchannel;
      slot_qam16 <= pending_qam16 || pending_keep;
      upper      <= 1'b0;
      item       <= pending_from_kept ? 5'd4 : 5'd0;
    end else if (fetch && (state == STATE_PREPASS)) begin
      if (item == 5'd3) begin
        item  <= '0;
        upper <= !upper;
        if (upper) begin
          subchannel <= (subchannel == 4'd14) ? 4'd0 : subchannel + 4'd1;
        end
      end else begin
        item <= item + 5'd1;
      end
    end else if (fetch) begin
      if (item == 5'd27) begin
        upper <= 1'b1;
        item  <= from_kept_active ? 5'd4 : 5'd0;
      end else begin
        item <= item + 5'd1;
      end
    end
  end

  // memory reads, the tone port one cycle later so that both land together
  logic                 tone_request_en;
  logic [8:0]           tone_request_addr;
  logic [3:0]           read_valid;
  logic [TAG_WIDTH-1:0] read_tag [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_rd_en      <= 1'b0;
      tone_request_en <= 1'b0;
      tone_rd_en      <= 1'b0;
      read_valid      <= '0;
    end else begin
      chan_rd_en      <= fetch && read_chan;
      tone_request_en <= fetch && !read_chan;
      tone_rd_en      <= tone_request_en;
      read_valid      <= {read_valid[2:0], fetch};
    end
  end

  always_ff @(posedge clk) begin
    chan_rd_addr      <= address;
    tone_request_addr <= address;
    tone_rd_addr      <= tone_request_addr;
    read_tag[0]       <= {negative, item_pilot, slot_qam16, upper, item_second, item_tone};
    read_tag[1]       <= read_tag[0];
    read_tag[2]       <= read_tag[1];
    read_tag[3]       <= read_tag[2];
  end

  // read data lands in a register first
  logic                 raw_valid;
  logic [TAG_WIDTH-1:0] raw_tag;
  logic [31:0]          raw_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= read_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    raw_tag  <= read_tag[3];
    raw_word <= (read_tag[3][TAG_SECOND] && !from_kept_active) ? tone_rd_data : chan_rd_data;
  end

  // exponent alignment and pair level in one shift, limited to +-255
  logic [4:0]         shift;
  logic signed [19:0] shifted_i;
  logic signed [19:0] shifted_q;
  logic signed [8:0]  normal_i;
  logic signed [8:0]  normal_q;

  assign shift     = raw_tag[TAG_SECOND] ? shift_b : shift_a;
  assign shifted_i = $signed({raw_word[31:16], 4'b0000}) >>> shift;
  assign shifted_q = $signed({raw_word[15:0], 4'b0000}) >>> shift;

  always_comb begin
    if (shifted_i > 20'sd255) begin
      normal_i = 9'sd255;
    end else if (shifted_i < -20'sd255) begin
      normal_i = -9'sd255;
    end else begin
      normal_i = shifted_i[8:0];
    end
    if (shifted_q > 20'sd255) begin
      normal_q = 9'sd255;
    end else if (shifted_q < -20'sd255) begin
      normal_q = -9'sd255;
    end else begin
      normal_q = shifted_q[8:0];
    end
  end

  logic                 tone_valid;
  logic [TAG_WIDTH-1:0] tone_tag;
  logic signed [8:0]    tone_i;
  logic signed [8:0]    tone_q;
  logic [14:0]          square_i;
  logic [14:0]          square_q;
  logic [2:0]           tone_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= raw_valid && !from_kept_active;
    end
  end

  always_ff @(posedge clk) begin
    tone_tag  <= raw_tag;
    tone_i    <= normal_i;
    tone_q    <= normal_q;
    tone_step <= (raw_tag[TAG_SECOND] ? step_b : step_a) + {raw_tag[TAG_NEGATIVE], 2'b00};
  end

  // prepass sum of the pilots' log powers, in halves, from the coarse power that the equalizer
  // also forms: its leading one and the bit below
  logic        power_valid;
  logic [15:0] pilot_power;
  logic [4:0]  log_power;

  equalizer_square u_square_i (
    .value (tone_i[8:1]),
    .square(square_i)
  );

  equalizer_square u_square_q (
    .value (tone_q[8:1]),
    .square(square_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= tone_valid && prepass_phase;
    end
  end

  always_ff @(posedge clk) begin
    pilot_power <= 16'(square_i) + 16'(square_q);
  end

  always_comb begin
    log_power = '0;
    for (int i = 1; i < 16; i++) begin
      if (pilot_power[i]) begin
        log_power = {4'(i), pilot_power[i - 1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      pilot_halves <= '0;
    end else if (power_valid) begin
      pilot_halves <= pilot_halves + 12'(log_power);
    end
  end

  // offset turn and pilot sign
  logic               rotated_valid;
  logic [7:0]         rotated_tag;
  logic signed [9:0]  rotated_i;
  logic signed [9:0]  rotated_q;
  logic               rotate_active;

  tone_rotate #(
    .TAG_WIDTH(8)
  ) u_tone_rotate (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (tone_valid && !prepass_phase),
    .in_step  (tone_step),
    .in_i     (tone_i),
    .in_q     (tone_q),
    .in_tag   (tone_tag[7:0]),
    .out_valid(rotated_valid),
    .out_i    (rotated_i),
    .out_q    (rotated_q),
    .out_tag  (rotated_tag),
    .active   (rotate_active)
  );

  // cluster estimate
  logic              estimate_valid;
  logic              estimate_second;
  logic [6:0]        estimate_tag;
  logic signed [8:0] received_i;
  logic signed [8:0] received_q;
  logic signed [8:0] channel_i;
  logic signed [8:0] channel_q;

  channel_estimate #(
    .TAG_WIDTH(7)
  ) u_channel_estimate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rotated_valid),
    .in_pilot  (rotated_tag[TAG_PILOT]),
    .in_tone   (rotated_tag[3:0]),
    .in_i      (rotated_i),
    .in_q      (rotated_q),
    .in_tag    (rotated_tag[6:0]),
    .out_valid (estimate_valid),
    .out_second(estimate_second),
    .out_tag   (estimate_tag),
    .received_i(received_i),
    .received_q(received_q),
    .channel_i (channel_i),
    .channel_q (channel_q)
  );

  // equalizer and demapper
  logic        result_valid;
  logic        result_qam16;
  logic [6:0]  result_tag;
  logic [15:0] result_word;
  logic        equalizer_active;
  logic        result_second;
  logic        result_upper;
  logic [3:0]  result_tone;

  equalizer #(
    .TAG_WIDTH(7)
  ) u_equalizer (
    .clk       (clk),
    .rst_n     (rst_n),
    .round_odd (round_odd),
    .kept      (keep_active),
    .in_valid  (estimate_valid),
    .in_second (estimate_second),
    .in_qam16  (estimate_tag[TAG_QAM16]),
    .in_tag    (estimate_tag),
    .received_i(received_i),
    .received_q(received_q),
    .channel_i (channel_i),
    .channel_q (channel_q),
    .out_valid (result_valid),
    .out_qam16 (result_qam16),
    .out_tag   (result_tag),
    .out_soft  (result_word),
    .active    (equalizer_active)
  );

  assign result_second = result_tag[TAG_SECOND];
  assign result_upper  = result_tag[TAG_UPPER];
  assign result_tone   = result_tag[3:0];

  // soft words from the equalizer, or kept words straight from the read register
  logic        fifo_push;
  logic [17:0] fifo_push_data;
  logic        fifo_valid;
  logic [17:0] fifo_data;
  logic [15:0] kept_half;
  logic [15:0] kept_soft;

  // a kept slot is always demapped as 16-qam on the qpsk scale, whose b0 and b2 are the two qpsk
  // values
  assign kept_half = raw_tag[TAG_SECOND] ? raw_word[31:16] : raw_word[15:0];
  assign kept_soft = raw_tag[TAG_QAM16] ? kept_half : {8'h00, kept_half[11:8], kept_half[3:0]};

  always_comb begin
    if (from_kept_active) begin
      fifo_push      = raw_valid;
      fifo_push_data = {raw_tag[TAG_UPPER] && raw_tag[TAG_SECOND] && (raw_tag[3:0] == 4'd13), raw_tag[TAG_QAM16], kept_soft};
    end else begin
      fifo_push      = result_valid && !keep_active;
      fifo_push_data = {result_upper && result_second && (result_tone == 4'd13), result_qam16, result_word};
    end
  end

  assign fifo_pop = fifo_valid && (!soft_valid || soft_ready);

  soft_fifo #(
    .WIDTH(18),
    .DEPTH(FIFO_DEPTH)
  ) u_soft_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data (fifo_push_data),
    .pop       (fifo_pop),
    .head_valid(fifo_valid),
    .head_data (fifo_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_valid    <= 1'b0;
      soft_slot_end <= 1'b0;
      soft_qam16    <= 1'b0;
    end else begin
      if (!soft_valid || soft_ready) begin
        soft_valid <= fifo_valid;
      end
      if (fifo_pop) begin
        soft_slot_end <= fifo_data[17];
        soft_qam16    <= fifo_data[16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      soft_data <= fifo_data[15:0];
    end
  end

  // kept words, first symbol in bits 15:0 and second in 31:16
  logic [15:0] kept_first;
  logic        kept_write;

  assign kept_write = result_valid && keep_active && (result_second || (result_tone == 4'd4) || (result_tone == 4'd8));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_wr_en <= 1'b0;
    end else begin
      chan_wr_en <= kept_write;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && !result_second) begin
      kept_first <= result_word;
    end
    chan_wr_addr <= (result_upper ? base_upper : base_lower) + 9'(result_tone);
    if (!result_second) begin
      chan_wr_data <= {16'h0000, result_word};
    end else if ((result_tone == 4'd0) || (result_tone == 4'd12)) begin
      chan_wr_data <= {result_word, 16'h0000};
    end else begin
      chan_wr_data <= {result_word, kept_first};
    end
  end

  assign pipe_active = (read_valid != '0) || raw_valid || tone_valid || power_valid || rotate_active
                       || estimate_valid || equalizer_active || fifo_valid || soft_valid;

endmodule
