module frame_ctrl #(
  parameter int AGE_LIMIT     = 984,
  parameter int SLOT_ALLOWANCE = 48,
  parameter int BLOCKS_AHEAD   = 8,
  parameter int PARK_GUARD     = 2560
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_in_reset,

  // setup from cfg_regs
  input  logic        acquire_enable,
  input  logic [31:0] threshold,
  input  logic        rearm_toggle,
  input  logic [3:0]  error_flags,
  input  logic [3:0]  irq_enable,

  // front end
  output logic        detect_enable,
  output logic [31:0] detect_threshold,
  output logic        ring_rearm,
  input  logic        fifo_restart,
  input  logic        fifo_overflow,
  input  logic [9:0]  ring_wr_index,
  input  logic        detect_hit,
  input  logic        timing_close,
  input  logic [9:0]  timing_index,
  input  logic [15:0] timing_phase_step,
  output logic        strobe_enable,
  output logic        load_start,
  output logic [9:0]  load_first_index,
  input  logic        load_busy,
  input  logic        load_overrun,

  // fft
  output logic        fft_park,
  input  logic        fft_done,
  input  logic [4:0]  fft_exponent,

  // cell search
  output logic        chan_mem_search_owns,
  output logic        search_start,
  input  logic        search_done,
  input  logic [6:0]  search_preamble,
  input  logic [1:0]  search_segment,
  input  logic [2:0]  search_offset,

  // channel estimation and demapping
  output logic        pair_start,
  output logic [6:0]  pair_cell_id,
  output logic [1:0]  pair_segment,
  output logic [2:0]  pair_offset,
  output logic [4:0]  pair_exponent_a,
  output logic [4:0]  pair_exponent_b,
  output logic [7:0]  pair_symbol_index,
  output logic        slot_req_valid,
  input  logic        slot_req_ready,
  output logic [3:0]  slot_req_subchannel,
  output logic        slot_req_qam16,
  output logic        slot_req_keep,
  output logic        slot_req_from_kept,
  input  logic        est_busy,

  // deinterleaver and decoder
  output logic        block_start,
  input  logic        block_ready,
  output logic [11:0] block_coded_bits,
  output logic        block_qam16,
  output logic [2:0]  block_repetition,
  input  logic        decoder_busy,
  input  logic        byte_valid,
  input  logic        byte_ready,
  input  logic [7:0]  byte_data,
  input  logic        byte_block_last,

  // burst descriptors
  output logic [3:0]  desc_rd_index,
  input  logic [31:0] desc_rd_data,
  input  logic [15:0] desc_ready,
  input  logic        desc_committed,

  // stream_out
  output logic        header_valid,
  input  logic        header_ready,
  input  logic        header_waiting,
  output logic        block_push,
  output logic        block_opens,
  output logic        block_closes,
  output logic [1:0]  packet_kind,
  output logic [3:0]  packet_index,
  output logic        packet_drop,
  input  logic        stream_idle,

  // status
  output logic [31:0] status_word,
  output logic [31:0] cell_word,
  output logic [31:0] timing_word,
  output logic [15:0] skipped_count,
  output logic [15:0] frame_count,
  output logic [3:0]  error_events,
  output logic        stat_acquired,
  output logic        stat_cell_valid,
  output logic [3:0]  stat_error,
  output logic        stat_irq
);

  localparam logic [1:0] KIND_FCH   = 2'd1;
  localparam logic [1:0] KIND_DLMAP = 2'd2;
  localparam logic [1:0] KIND_BURST = 2'd3;

  localparam int EVENT_OVERRUN = 0;
  localparam int EVENT_LATE    = 1;
  localparam int EVENT_RESTART = 2;
  localparam int EVENT_FCH     = 3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_DETECT,
    PHASE_TIMING,
    PHASE_FRAME,
    PHASE_DROP,
    PHASE_FINISH,
    PHASE_DRAIN
  } phase_t;

  typedef enum logic [1:0] {
    SYMBOL_WAIT,
    SYMBOL_FFT,
    SYMBOL_END
  } symbol_state_t;

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_NEXT,
    WALK_READ,
    WALK_CHECK,
    WALK_DECIDE,
    WALK_DIVIDE,
    WALK_BLOCK,
    WALK_SLOT,
    WALK_KEEP,
    WALK_ROW_END,
    WALK_KEPT_WAIT,
    WALK_KEPT_READ,
    WALK_FINISH,
    WALK_DRAIN,
    WALK_STOP
  } walk_state_t;

  // cfg side, idle while cfg is in reset
  logic enable_level;
  logic rearm_seen;
  logic rearm_request;

  assign enable_level  = acquire_enable && !cfg_in_reset;
  assign rearm_request = (rearm_toggle != rearm_seen) && !cfg_in_reset;

  always_ff @(posedge clk) begin
    rearm_seen <= rearm_toggle;
  end

  // frame phase
  phase_t phase;
  logic   drop_request;
  logic   drop_error;
  logic [3:0] drop_cause;
  logic   frame_end;
  logic   drain_done;
  logic   walk_stopped;

  // symbol engine
  symbol_state_t symbol_state;
  logic [4:0]  symbol;
  logic [9:0]  next_first;
  logic signed [11:0] age;
  logic [9:0]  wr_previous;
  logic        write_seen;
  logic        load_allowed;
  logic        symbol_exists;
  logic        search_running;
  logic        search_finished;
  logic [11:0] park_count;
  logic        park_watch;
  logic        pair_pending;
  logic [3:0]  rows_done;
  logic [3:0]  pair_count;
  logic        fch_known;

  // walker
  walk_state_t walk_state;
  logic [3:0]  row;
  logic [3:0]  column;
  logic [3:0]  alloc_column;
  logic        alloc_active;
  logic [1:0]  alloc_kind;
  logic [3:0]  alloc_index;
  logic        alloc_qam16;
  logic [2:0]  alloc_repeat;
  logic [8:0]  alloc_left;
  logic [7:0]  distinct_left;
  logic [5:0]  block_left;
  logic        block_first;
  logic [4:0]  desc_next;
  logic [15:0] snapshot;
  logic [1:0]  read_wait;
  logic        kept_pending;
  logic        kept_active;
  logic [3:0]  kept_row;
  logic [3:0]  kept_column;
  logic [4:0]  kept_probe;
  logic signed [11:0] kept_deadline;
  logic        dlmap_started;
  logic        dlmap_planned;
  logic [7:0]  blocks_pushed;
  logic [7:0]  blocks_completed;
  logic [7:0]  dlmap_last_block;
  logic        dlmap_decoded;
  logic        block_accept;
  logic        slot_accept;

  // descriptor fields
  logic [3:0]  field_channel;
  logic [3:0]  field_pair;
  logic [8:0]  field_slots;
  logic        field_qam16;
  logic [1:0]  field_repeat_code;
  logic [2:0]  field_repeat;

  // the descriptor word is registered here before any check, since it comes from cfg_regs
  logic [19:0] desc_word;

  assign field_channel     = desc_word[3:0];
  assign field_pair        = desc_word[7:4];
  assign field_slots       = desc_word[16:8];
  assign field_qam16       = desc_word[17];
  assign field_repeat_code = desc_word[19:18];

  function automatic logic [2:0] repeat_value(input logic [1:0] code);
    case (code)
      2'd0:    return 3'd1;
      2'd1:    return 3'd2;
      2'd2:    return 3'd4;
      default: return 3'd6;
    endcase
  endfunction

  assign field_repeat = repeat_value(field_repeat_code);

  // fifteen times a pair index
  function automatic logic [8:0] row_slots(input logic [3:0] pair);
    return {1'b0, pair, 4'd0} - {5'd0, pair};
  endfunction

  // decoded bytes
  logic        byte_accept;
  logic [2:0]  fch_bytes;
  logic [23:0] fch_prefix;
  logic        fch_same;
  logic        fch_done;
  logic        fch_ok;
  logic [1:0]  dlmap_repeat_code;
  logic [7:0]  dlmap_length;

  assign byte_accept = byte_valid && byte_ready;

  // cell result
  logic [6:0]  cell_preamble;
  logic [5:0]  cell_id;
  logic [1:0]  cell_segment;
  logic [2:0]  cell_offset;
  logic        cell_valid;
  logic        acquired;
  logic [9:0]  frame_timing;
  logic [15:0] frame_phase_step;
  logic        header_sent;

  // ring position of the next symbol to load
  assign write_seen    = (ring_wr_index != wr_previous);
  assign symbol_exists = !fch_known || (symbol <= {pair_count, 1'b0});

  always_ff @(posedge clk) begin
    wr_previous <= ring_wr_index;
    if (phase == PHASE_TIMING && timing_close) begin
      age <= {2'b00, ring_wr_index - timing_index};
    end else if (load_start) begin
      age <= age - 12'sd576 + {11'd0, write_seen};
    end else begin
      age <= age + {11'd0, write_seen};
    end
  end

  // acquisition and frame phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase            <= PHASE_IDLE;
      detect_enable    <= 1'b0;
      detect_threshold <= threshold;
      ring_rearm       <= 1'b0;
      strobe_enable    <= 1'b0;
      packet_drop      <= 1'b0;
      acquired         <= 1'b0;
      frame_timing     <= '0;
      frame_phase_step <= '0;
    end else begin
      ring_rearm  <= 1'b0;
      packet_drop <= 1'b0;

      // sync_timing strobes when it finds the peak, before its close, so a level that covers
      // the whole search keeps the strobe's latency fixed
      strobe_enable <= (phase == PHASE_DETECT) || (phase == PHASE_TIMING);

      case (phase)
        PHASE_IDLE: begin
          if (enable_level) begin
            phase            <= PHASE_DETECT;
            ring_rearm       <= 1'b1;
            detect_enable    <= 1'b1;
            detect_threshold <= threshold;
          end
        end

        PHASE_DETECT: begin
          if (!enable_level) begin
            phase         <= PHASE_IDLE;
            detect_enable <= 1'b0;
          end else if (rearm_request || fifo_restart || fifo_overflow) begin
            ring_rearm       <= 1'b1;
            detect_threshold <= threshold;
          end else if (detect_hit) begin
            phase         <= PHASE_TIMING;
            detect_enable <= 1'b0;
          end
        end

        PHASE_TIMING: begin
          if (rearm_request || fifo_restart || fifo_overflow) begin
            phase         <= PHASE_IDLE;
          end else if (timing_close) begin
            phase            <= PHASE_FRAME;
            acquired         <= 1'b1;
            frame_timing     <= timing_index;
            frame_phase_step <= timing_phase_step;
          end
        end

        PHASE_FRAME: begin
          if (drop_request) begin
            phase       <= PHASE_DROP;
            packet_drop <= 1'b1;
            acquired    <= 1'b0;
          end else if (frame_end) begin
            phase    <= PHASE_FINISH;
            acquired <= 1'b0;
          end
        end

        PHASE_DROP: begin
          if (walk_stopped) begin
            phase <= PHASE_DRAIN;
          end
        end

        PHASE_FINISH: begin
          if (walk_stopped) begin
            phase <= PHASE_DRAIN;
          end
        end

        PHASE_DRAIN: begin
          if (drain_done) begin
            phase <= PHASE_IDLE;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // frame is dropped on the first fault. stream_out holds one header at a time, so a frame whose cell
  // search ends while the header of an earlier frame still waits at the port is dropped before its
  // header, as the ring would otherwise overrun behind the stalled port
  always_comb begin
    drop_cause = 4'd0;
    drop_cause[EVENT_OVERRUN] = load_overrun || (symbol_state != SYMBOL_END && symbol_exists && age > 12'(AGE_LIMIT))
                                || (search_done && search_running && phase == PHASE_FRAME && header_waiting);
    drop_cause[EVENT_LATE]    = park_watch && (park_count == 12'(PARK_GUARD)) && !search_finished;
    drop_cause[EVENT_RESTART] = fifo_restart || fifo_overflow;
    drop_cause[EVENT_FCH]     = fch_done && !fch_ok && (walk_state == WALK_NEXT) && !dlmap_started;
    drop_error   = (drop_cause != 4'd0);
    drop_request = drop_error || rearm_request;
  end

  assign drain_done = stream_idle && !est_busy && !decoder_busy && !load_busy && (symbol_state != SYMBOL_FFT)
                      && !search_running && (blocks_pushed == blocks_completed) && !header_valid;

  // error events cross as toggles, one per rising cause
  logic [3:0] cause_previous;
  logic [3:0] cause_counted;

  always_comb begin
    cause_counted = drop_cause & ~cause_previous;
    if (phase != PHASE_FRAME) begin
      cause_counted[EVENT_OVERRUN] = 1'b0;
      cause_counted[EVENT_LATE]    = 1'b0;
      cause_counted[EVENT_FCH]     = 1'b0;
    end
    if (phase == PHASE_IDLE) begin
      cause_counted[EVENT_RESTART] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_events   <= 4'd0;
      cause_previous <= 4'd0;
    end else begin
      cause_previous <= drop_cause;
      error_events   <= error_events ^ cause_counted;
    end
  end

  // symbol loads and transforms
  assign load_allowed = (age >= 12'sd511) && !load_busy && symbol_exists
                        && ((symbol[0] == 1'b0) || (symbol == 5'd1) || (rows_done >= symbol[4:1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_state         <= SYMBOL_END;
      load_start           <= 1'b0;
      fft_park             <= 1'b0;
      search_start         <= 1'b0;
      chan_mem_search_owns <= 1'b0;
      search_running       <= 1'b0;
      search_finished      <= 1'b0;
      park_watch           <= 1'b0;
      pair_pending         <= 1'b0;
      cell_valid           <= 1'b0;
      cell_preamble        <= '0;
      cell_segment         <= '0;
      cell_offset          <= '0;
      cell_id              <= '0;
    end else begin
      load_start   <= 1'b0;
      search_start <= 1'b0;

      if (park_watch) begin
        park_count <= park_count + 12'd1;
        if (park_count == 12'(PARK_GUARD)) begin
          park_watch <= 1'b0;
        end
      end

      if (search_done && search_running) begin
        search_running       <= 1'b0;
        search_finished      <= 1'b1;
        chan_mem_search_owns <= 1'b0;
      end

      if (search_done && search_running && phase == PHASE_FRAME && !header_waiting) begin
        cell_valid           <= 1'b1;
        cell_preamble        <= search_preamble;
        cell_segment         <= search_segment;
        cell_offset          <= search_offset;
        cell_id              <= 6'(search_preamble - ((search_segment == 2'd2) ? 7'd76 : (search_segment == 2'd1) ? 7'd38 : 7'd0));
      end

      // a refused load never reaches the fft
      if (load_overrun && symbol_state == SYMBOL_FFT) begin
        symbol_state <= SYMBOL_END;
      end

      if (phase == PHASE_TIMING && timing_close) begin
        symbol_state    <= SYMBOL_WAIT;
        symbol          <= 5'd0;
        next_first      <= timing_index;
        search_finished <= 1'b0;
        cell_valid      <= 1'b0;
      end else if (phase != PHASE_FRAME) begin
        if (symbol_state == SYMBOL_WAIT) begin
          symbol_state <= SYMBOL_END;
        end
        if (symbol_state == SYMBOL_FFT && fft_done) begin
          symbol_state <= SYMBOL_END;
        end
        park_watch   <= 1'b0;
        pair_pending <= 1'b0;
        if (phase == PHASE_IDLE) begin
          cell_valid <= 1'b0;
        end
      end else begin
        case (symbol_state)
          SYMBOL_WAIT: begin
            if (load_allowed && !pair_pending) begin
              load_start       <= 1'b1;
              load_first_index <= next_first;
              fft_park         <= (symbol == 5'd0) || symbol[0];
              next_first       <= next_first + 10'd576;
              symbol_state     <= SYMBOL_FFT;
              if (symbol == 5'd1) begin
                park_watch <= 1'b1;
                park_count <= 12'd0;
              end
            end
          end

          SYMBOL_FFT: begin
            if (fft_done) begin
              symbol       <= symbol + 5'd1;
              symbol_state <= SYMBOL_WAIT;
              if (symbol == 5'd0) begin
                search_start         <= 1'b1;
                search_running       <= 1'b1;
                chan_mem_search_owns <= 1'b1;
              end else if (symbol[0]) begin
                pair_exponent_a <= fft_exponent;
              end else begin
                pair_exponent_b   <= fft_exponent;
                pair_pending      <= 1'b1;
                pair_symbol_index <= {3'd0, symbol - 5'd1};
              end
            end
          end

          default: begin
          end
        endcase

        if (pair_start) begin
          pair_pending <= 1'b0;
        end
      end
    end
  end

  // next block of an allocation by the concatenation rule
  logic [2:0]  block_largest;
  logic [2:0]  block_size;
  logic [5:0]  block_physical;
  logic [11:0] block_bits;

  assign block_largest = alloc_qam16 ? 3'd3 : 3'd6;

  always_comb begin
    if (distinct_left <= {5'd0, block_largest}) begin
      block_size = distinct_left[2:0];
    end else if (distinct_left >= {4'd0, block_largest, 1'b0}) begin
      block_size = block_largest;
    end else begin
      block_size = 3'(distinct_left[3:1] + {2'd0, distinct_left[0]});
    end
    case (alloc_repeat)
      3'd2:    block_physical = {2'd0, block_size, 1'b0};
      3'd4:    block_physical = {1'b0, block_size, 2'b00};
      3'd6:    block_physical = {1'b0, block_size, 2'b00} + {2'd0, block_size, 1'b0};
      default: block_physical = {3'd0, block_size};
    endcase
    block_bits = {3'd0, block_size, 6'd0} + {4'd0, block_size, 5'd0};
    if (alloc_qam16) begin
      block_bits = {block_bits[10:0], 1'b0};
    end
  end

  // descriptor checks
  logic        field_before;
  logic        field_in_row;
  logic        field_sane;
  logic [8:0]  field_first;
  logic [9:0]  field_end;
  logic [8:0]  frame_slots;
  logic        field_in_kept_row;

  assign field_first       = row_slots(field_pair) + {5'd0, field_channel};
  assign field_end         = {1'b0, field_first} + {1'b0, field_slots};
  assign frame_slots       = row_slots(pair_count);
  assign field_before      = (field_pair < row) || (field_pair == row && field_channel < column);
  assign field_in_row      = (field_pair == row);
  assign field_in_kept_row = (field_pair == kept_row);
  assign field_sane        = (field_channel <= 4'd14) && (field_slots != 9'd0)
                             && !(field_qam16 && field_repeat_code != 2'd0)
                             && (field_end <= {1'b0, frame_slots});

  // division of the slot count by the repetition
  logic [8:0] divide_rest;
  logic       check_skip;
  logic       check_in_row;

  assign block_accept = block_start && block_ready;
  assign slot_accept  = slot_req_valid && slot_req_ready;

  // slot walker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state     <= WALK_STOP;
      pair_start     <= 1'b0;
      slot_req_valid <= 1'b0;
      block_start    <= 1'b0;
      block_push     <= 1'b0;
      alloc_active   <= 1'b0;
      kept_pending   <= 1'b0;
      kept_active    <= 1'b0;
      dlmap_started  <= 1'b0;
      dlmap_planned  <= 1'b0;
      rows_done      <= 4'd0;
      skipped_count  <= 16'd0;
      desc_next      <= 5'd0;
      walk_stopped   <= 1'b1;
      frame_end      <= 1'b0;
      blocks_pushed  <= 8'd0;
      read_wait      <= 2'd0;
      desc_rd_index  <= 4'd0;
      row            <= 4'd0;
    end else begin
      pair_start <= 1'b0;
      block_push <= 1'b0;
      frame_end  <= 1'b0;

      if (slot_accept) begin
        slot_req_valid <= 1'b0;
      end
      if (block_accept) begin
        block_start   <= 1'b0;
        blocks_pushed <= blocks_pushed + 8'd1;
      end

      if (phase == PHASE_TIMING && timing_close) begin
        walk_state    <= WALK_IDLE;
        walk_stopped  <= 1'b0;
        row           <= 4'd0;
        alloc_active  <= 1'b0;
        kept_pending  <= 1'b0;
        kept_active   <= 1'b0;
        dlmap_started <= 1'b0;
        dlmap_planned <= 1'b0;
        rows_done     <= 4'd0;
        desc_next     <= 5'd0;
      end else if ((phase == PHASE_DROP) && walk_state != WALK_DRAIN && walk_state != WALK_STOP
                   && !slot_req_valid && !block_start) begin
        // the open block gets its remaining slots so that the decoder drains
        if (alloc_active && block_left != 6'd0) begin
          walk_state <= WALK_DRAIN;
        end else begin
          walk_state <= WALK_STOP;
        end
      end else begin
        case (walk_state)
          WALK_IDLE: begin
            if (pair_pending && !pair_start) begin
              pair_start <= 1'b1;
              snapshot   <= desc_ready;
              column     <= 4'd0;
              if (row == 4'd0) begin
                alloc_active  <= 1'b1;
                alloc_kind    <= KIND_FCH;
                alloc_index   <= 4'd0;
                alloc_qam16   <= 1'b0;
                alloc_repeat  <= 3'd4;
                alloc_left    <= 9'd4;
                distinct_left <= 8'd1;
                block_left    <= 6'd0;
                block_first   <= 1'b1;
                walk_state    <= WALK_BLOCK;
              end else if (alloc_active && block_left == 6'd0) begin
                walk_state <= WALK_BLOCK;
              end else if (alloc_active) begin
                walk_state <= WALK_SLOT;
              end else begin
                walk_state <= WALK_NEXT;
              end
            end
          end

          WALK_NEXT: begin
            if (!dlmap_started) begin
              // the dl-map waits for the fch's own decode
              if (fch_done && fch_ok) begin
                dlmap_started <= 1'b1;
                alloc_active  <= 1'b1;
                alloc_kind    <= KIND_DLMAP;
                alloc_index   <= 4'd0;
                alloc_qam16   <= 1'b0;
                alloc_repeat  <= repeat_value(dlmap_repeat_code);
                alloc_left    <= {1'b0, dlmap_length};
                alloc_column  <= column;
                divide_rest   <= {1'b0, dlmap_length};
                distinct_left <= 8'd0;
                block_left    <= 6'd0;
                block_first   <= 1'b1;
                walk_state    <= WALK_DIVIDE;
              end
            end else if (column == 4'd15 || desc_next[4] || !snapshot[desc_next[3:0]]) begin
              walk_state <= WALK_ROW_END;
            end else begin
              desc_rd_index <= desc_next[3:0];
              read_wait     <= 2'd3;
              walk_state    <= WALK_READ;
            end
          end

          // cfg_regs answers within three core cycles
          WALK_READ: begin
            read_wait <= read_wait - 2'd1;
            if (read_wait == 2'd1) begin
              desc_word  <= desc_rd_data[19:0];
              walk_state <= WALK_CHECK;
            end
          end

          WALK_CHECK: begin
            check_skip   <= !field_sane || field_before;
            check_in_row <= field_in_row;
            walk_state   <= WALK_DECIDE;
          end

          WALK_DECIDE: begin
            if (check_skip) begin
              skipped_count <= skipped_count + 16'd1;
              desc_next     <= desc_next + 5'd1;
              walk_state    <= WALK_NEXT;
            end else if (!check_in_row) begin
              walk_state <= WALK_ROW_END;
            end else begin
              alloc_column  <= field_channel;
              alloc_active  <= 1'b1;
              alloc_kind    <= KIND_BURST;
              alloc_index   <= desc_next[3:0];
              alloc_qam16   <= field_qam16;
              alloc_repeat  <= field_repeat;
              alloc_left    <= field_slots;
              divide_rest   <= field_slots;
              distinct_left <= 8'd0;
              block_left    <= 6'd0;
              block_first   <= 1'b1;
              walk_state    <= WALK_DIVIDE;
            end
          end

          // distinct slots by repeated subtraction, at most 225 steps
          WALK_DIVIDE: begin
            if (divide_rest >= {6'd0, alloc_repeat}) begin
              divide_rest   <= divide_rest - {6'd0, alloc_repeat};
              distinct_left <= distinct_left + 8'd1;
            end else if (divide_rest != 9'd0) begin
              alloc_active  <= 1'b0;
              skipped_count <= skipped_count + 16'd1;
              desc_next     <= desc_next + 5'd1;
              walk_state    <= WALK_NEXT;
            end else begin
              column     <= alloc_column;
              walk_state <= WALK_BLOCK;
            end
          end

          WALK_BLOCK: begin
            if (!block_start && (blocks_pushed - blocks_completed) < 8'(BLOCKS_AHEAD)
                && (header_sent || alloc_kind != KIND_FCH)) begin
              block_start      <= 1'b1;
              block_coded_bits <= block_bits;
              block_qam16      <= alloc_qam16;
              block_repetition <= alloc_repeat;
              block_push       <= 1'b1;
              block_opens      <= block_first;
              block_closes     <= (distinct_left == {5'd0, block_size});
              packet_kind      <= alloc_kind;
              packet_index     <= alloc_index;
              block_first      <= 1'b0;
              block_left       <= block_physical;
              distinct_left    <= distinct_left - {5'd0, block_size};
              if (alloc_kind == KIND_DLMAP && distinct_left == {5'd0, block_size}) begin
                dlmap_planned    <= 1'b1;
                dlmap_last_block <= blocks_pushed + 8'd1;
              end
              walk_state <= WALK_SLOT;
            end
          end

          WALK_SLOT: begin
            if (!slot_req_valid && !block_start) begin
              slot_req_valid      <= 1'b1;
              slot_req_subchannel <= column;
              slot_req_qam16      <= alloc_qam16;
              slot_req_keep       <= 1'b0;
              slot_req_from_kept  <= kept_active;
            end
            if (slot_accept) begin
              column     <= column + 4'd1;
              block_left <= block_left - 6'd1;
              alloc_left <= alloc_left - 9'd1;
              if (alloc_left == 9'd1) begin
                alloc_active <= 1'b0;
                if (alloc_kind == KIND_BURST) begin
                  desc_next <= desc_next + 5'd1;
                end
                if (alloc_kind == KIND_DLMAP && column != 4'd14) begin
                  kept_row    <= row;
                  kept_column <= column + 4'd1;
                  walk_state  <= WALK_KEEP;
                end else if (column == 4'd14) begin
                  walk_state <= WALK_ROW_END;
                end else begin
                  walk_state <= WALK_NEXT;
                end
              end else if (column == 4'd14) begin
                walk_state <= WALK_ROW_END;
              end else if (block_left == 6'd1) begin
                walk_state <= WALK_BLOCK;
              end
            end
          end

          // the rest of the dl-map's last row goes into u_chan_mem
          WALK_KEEP: begin
            if (!slot_req_valid) begin
              slot_req_valid      <= 1'b1;
              slot_req_subchannel <= column;
              slot_req_keep       <= 1'b1;
              slot_req_from_kept  <= 1'b0;
            end
            if (slot_accept) begin
              column <= column + 4'd1;
              if (column == 4'd14) begin
                kept_pending  <= 1'b1;
                kept_probe    <= desc_next;
                kept_deadline <= 12'(AGE_LIMIT) - 12'(SLOT_ALLOWANCE) * {8'd0, 4'd15 - kept_column};
                walk_state    <= WALK_ROW_END;
              end
            end
          end

          WALK_ROW_END: begin
            if (!slot_req_valid && !est_busy && !pair_start) begin
              if (kept_pending) begin
                walk_state <= WALK_KEPT_WAIT;
              end else if (row + 4'd1 == pair_count || (dlmap_planned && !alloc_active && desc_committed
                                                        && (desc_next[4] || !desc_ready[desc_next[3:0]]))) begin
                walk_state <= WALK_FINISH;
                frame_end  <= 1'b1;
              end else begin
                rows_done  <= row + 4'd1;
                row        <= row + 4'd1;
                walk_state <= WALK_IDLE;
              end
            end
          end

          // descriptors for the kept row, until commit, a later burst or the deadline
          WALK_KEPT_WAIT: begin
            if (desc_committed || age >= kept_deadline || kept_probe[4]) begin
              kept_pending <= 1'b0;
              kept_active  <= 1'b1;
              snapshot     <= desc_ready;
              column       <= kept_column;
              walk_state   <= WALK_NEXT;
            end else if (desc_ready[kept_probe[3:0]]) begin
              desc_rd_index <= kept_probe[3:0];
              read_wait     <= 2'd3;
              walk_state    <= WALK_KEPT_READ;
            end
          end

          WALK_KEPT_READ: begin
            read_wait <= read_wait - 2'd1;
            if (read_wait == 2'd1) begin
              desc_word <= desc_rd_data[19:0];
            end
            if (read_wait == 2'd0) begin
              if (field_in_kept_row) begin
                kept_probe <= kept_probe + 5'd1;
                walk_state <= WALK_KEPT_WAIT;
              end else begin
                kept_pending <= 1'b0;
                kept_active  <= 1'b1;
                snapshot     <= desc_ready;
                column       <= kept_column;
                walk_state   <= WALK_NEXT;
              end
            end
          end

          // bursts never reached are counted
          WALK_FINISH: begin
            if (desc_next[4]) begin
              walk_state <= WALK_STOP;
            end else begin
              if (desc_ready[desc_next[3:0]]) begin
                skipped_count <= skipped_count + 16'd1;
              end
              desc_next <= desc_next + 5'd1;
            end
          end

          WALK_DRAIN: begin
            if (!slot_req_valid) begin
              slot_req_valid      <= 1'b1;
              slot_req_subchannel <= 4'd0;
              slot_req_qam16      <= block_qam16;
              slot_req_keep       <= 1'b0;
              slot_req_from_kept  <= 1'b0;
            end
            if (slot_accept) begin
              block_left <= block_left - 6'd1;
              if (block_left == 6'd1) begin
                alloc_active <= 1'b0;
                walk_state   <= WALK_STOP;
              end
            end
          end

          default: begin
          end
        endcase

        // descriptors vanish with a cfg reset
        if (cfg_in_reset) begin
          snapshot <= 16'd0;
        end

        // a kept row ends the row walk once its bursts are out
        if (kept_active && walk_state == WALK_ROW_END && !slot_req_valid && !est_busy && !pair_start) begin
          kept_active <= 1'b0;
        end
      end

      walk_stopped <= (walk_state == WALK_STOP) && !slot_req_valid && !block_start;
    end
  end

  // fch fields and completed blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_completed <= 8'd0;
      fch_bytes        <= 3'd0;
      fch_done         <= 1'b0;
      fch_same         <= 1'b1;
      fch_known        <= 1'b0;
      dlmap_decoded    <= 1'b0;
    end else begin
      if (byte_accept && byte_block_last) begin
        blocks_completed <= blocks_completed + 8'd1;
      end
      if (phase == PHASE_TIMING && timing_close) begin
        dlmap_decoded <= 1'b0;
      end else if (dlmap_planned && blocks_completed == dlmap_last_block) begin
        dlmap_decoded <= 1'b1;
      end

      if (phase == PHASE_TIMING && timing_close) begin
        fch_bytes <= 3'd0;
        fch_done  <= 1'b0;
        fch_same  <= 1'b1;
        fch_known <= 1'b0;
      end else if (byte_accept && !fch_done && phase == PHASE_FRAME) begin
        fch_bytes <= fch_bytes + 3'd1;
        case (fch_bytes)
          3'd0:    fch_prefix[23:16] <= byte_data;
          3'd1:    fch_prefix[15:8]  <= byte_data;
          3'd2:    fch_prefix[7:0]   <= byte_data;
          3'd3:    fch_same          <= fch_same && (byte_data == fch_prefix[23:16]);
          3'd4:    fch_same          <= fch_same && (byte_data == fch_prefix[15:8]);
          default: fch_same          <= fch_same && (byte_data == fch_prefix[7:0]);
        endcase
        if (fch_bytes == 3'd5) begin
          fch_done  <= 1'b1;
        end
      end

      if (fch_done && fch_ok && !fch_known) begin
        fch_known <= 1'b1;
      end
    end
  end

  // prefix bits 7 to 23, bit 0 first and most significant
  assign dlmap_repeat_code = fch_prefix[16:15];
  assign dlmap_length      = fch_prefix[11:4];
  assign pair_count        = fch_prefix[3:0];

  // the dl-map must fit the subframe, and its length must be a whole number of copies
  logic [8:0] dlmap_end;
  logic       dlmap_whole;

  assign dlmap_end = 9'd4 + {1'b0, dlmap_length};

  always_comb begin
    case (dlmap_repeat_code)
      2'd0:    dlmap_whole = 1'b1;
      2'd1:    dlmap_whole = !dlmap_length[0];
      2'd2:    dlmap_whole = (dlmap_length[1:0] == 2'd0);
      default: dlmap_whole = !dlmap_length[0] && ((dlmap_length % 8'd3) == 8'd0);
    endcase
  end

  assign fch_ok = fch_same && (fch_prefix[14:12] == 3'd0) && (dlmap_length != 8'd0) && (pair_count != 4'd0)
                  && dlmap_whole && (dlmap_end <= row_slots(pair_count));

  // header toward stream_out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_sent  <= 1'b0;
      frame_count  <= 16'd0;
    end else begin
      if (phase == PHASE_TIMING && timing_close) begin
        header_sent <= 1'b0;
      end
      if (search_done && search_running && phase == PHASE_FRAME && !header_waiting) begin
        header_valid <= 1'b1;
        frame_count  <= frame_count + 16'd1;
      end
      if (header_valid && header_ready) begin
        header_valid <= 1'b0;
        header_sent  <= 1'b1;
      end
    end
  end

  assign cell_word   = {9'd0, cell_offset, 2'd0, cell_segment, 2'd0, cell_id, 1'b0, cell_preamble};
  assign timing_word = {6'd0, frame_timing, frame_phase_step};

  // pair parameters
  assign pair_cell_id = {1'b0, cell_id};
  assign pair_segment = cell_segment;
  assign pair_offset  = cell_offset;

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_word     <= 32'd0;
      stat_acquired   <= 1'b0;
      stat_cell_valid <= 1'b0;
      stat_error      <= 4'd0;
      stat_irq        <= 1'b0;
    end else begin
      status_word <= {8'd0, 3'd0, desc_next, row, pair_count & {4{fch_known}},
                      phase == PHASE_DETECT, phase == PHASE_DRAIN, kept_pending,
                      dlmap_decoded, fch_known,
                      search_running, cell_valid, acquired};
      stat_acquired   <= acquired;
      stat_cell_valid <= cell_valid;
      stat_error      <= cfg_in_reset ? 4'd0 : error_flags;
      stat_irq        <= !cfg_in_reset && ((error_flags & irq_enable) != 4'd0);
    end
  end

endmodule
