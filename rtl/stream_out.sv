module stream_out (
  input  logic        clk,
  input  logic        rst_n,

  // frame header
  input  logic        header_valid,
  output logic        header_ready,
  input  logic [31:0] header_word0,
  input  logic [31:0] header_word1,
  input  logic [15:0] frame_number,
  output logic        header_waiting,

  // block plan from frame_ctrl
  input  logic        block_push,
  input  logic        block_opens,
  input  logic        block_closes,
  input  logic [1:0]  packet_kind,
  input  logic [3:0]  packet_index,
  input  logic        packet_drop,
  output logic        idle,

  // decoded bytes
  input  logic        byte_valid,
  output logic        byte_ready,
  input  logic [7:0]  byte_data,
  input  logic        byte_block_last,

  // axi4-stream master
  output logic [31:0] dl_tdata,
  output logic [3:0]  dl_tkeep,
  output logic        dl_tlast,
  output logic        dl_tuser,
  output logic        dl_tvalid,
  input  logic        dl_tready
);

  localparam logic [1:0]  KIND_HEADER = 2'd0;
  localparam logic [1:0]  KIND_FCH    = 2'd1;
  localparam logic [14:0] SEED        = 15'h5476;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_BYTE,
    STATE_PUSH,
    STATE_CLOSE,
    STATE_TAIL
  } state_t;

  // block queue
  logic       queue_opens   [8];
  logic       queue_closes  [8];
  logic [1:0] queue_kind    [8];
  logic [3:0] queue_index   [8];
  logic [7:0] queue_discard;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic       queue_pop;

  always_ff @(posedge clk) begin
    if (block_push) begin
      queue_opens[queue_tail]  <= block_opens;
      queue_closes[queue_tail] <= block_closes;
      queue_kind[queue_tail]   <= packet_kind;
      queue_index[queue_tail]  <= packet_index;
    end
  end

  // packet assembly
  state_t      state;
  logic        packet_open;
  logic        packet_error;
  logic        drop_pending;
  logic        close_pending;
  logic        header_held;
  logic [1:0]  header_beat;
  logic [15:0] header_number;
  logic [31:0] header_cell;
  logic [31:0] header_timing;
  logic [31:0] held_word;
  logic [31:0] assembly;
  logic [2:0]  fill;
  logic [14:0] prbs;
  logic [7:0]  prbs_byte;
  logic [14:0] prbs_next;
  logic [7:0]  clear_byte;
  logic        byte_accept;
  logic        head_discard;
  logic        closing;

  assign byte_accept    = byte_valid && byte_ready;
  assign header_waiting = header_held;
  assign head_discard   = queue_discard[queue_head];

  // eight randomizer steps, first bit into bit 7
  always_comb begin
    prbs_next = prbs;
    for (int b = 7; b >= 0; b--) begin
      prbs_byte[b] = prbs_next[14] ^ prbs_next[13];
      prbs_next    = {prbs_next[13:0], prbs_byte[b]};
    end
  end

  assign clear_byte = (queue_kind[queue_head] == KIND_FCH) ? byte_data : (byte_data ^ prbs_byte);

  // beat offered to the skid buffer
  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_last;
  logic        beat_user;
  logic        beat_fire;

  always_comb begin
    beat_valid = 1'b0;
    beat_data  = held_word;
    beat_keep  = 4'hf;
    beat_last  = 1'b0;
    beat_user  = 1'b0;
    case (state)
      STATE_HEADER: begin
        beat_valid = 1'b1;
        case (header_beat)
          2'd0:    beat_data = {header_number, 14'd0, KIND_HEADER};
          2'd1:    beat_data = header_cell;
          default: beat_data = header_timing;
        endcase
        beat_last = (header_beat == 2'd2);
      end
      STATE_PUSH: begin
        beat_valid = 1'b1;
      end
      STATE_CLOSE: begin
        beat_valid = 1'b1;
        beat_last  = (fill == 3'd0);
        beat_user  = packet_error && (fill == 3'd0);
      end
      STATE_TAIL: begin
        beat_valid = 1'b1;
        beat_data  = assembly;
        beat_keep  = (fill == 3'd1) ? 4'h1 : (fill == 3'd2) ? 4'h3 : 4'h7;
        beat_last  = 1'b1;
        beat_user  = packet_error;
      end
      default: begin
        beat_valid = 1'b0;
      end
    endcase
  end

  assign beat_fire = beat_valid && beat_ready;
  assign queue_pop = byte_accept && byte_block_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      packet_open   <= 1'b0;
      packet_error  <= 1'b0;
      drop_pending  <= 1'b0;
      close_pending <= 1'b0;
      header_ready  <= 1'b0;
      header_held   <= 1'b0;
      header_beat   <= 2'd0;
      byte_ready    <= 1'b0;
      fill          <= 3'd0;
      prbs          <= SEED;
      queue_head    <= 3'd0;
      queue_tail    <= 3'd0;
      queue_count   <= 4'd0;
      queue_discard <= 8'd0;
      idle          <= 1'b1;
    end else begin
      header_ready <= 1'b0;

      // queue pointers
      if (block_push) begin
        queue_tail                <= queue_tail + 3'd1;
        queue_discard[queue_tail] <= 1'b0;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, block_push} - {3'd0, queue_pop};

      if (packet_drop) begin
        drop_pending <= 1'b1;
      end

      case (state)
        // bytes of a dropped frame are discarded ahead of its error close, so the decoder
        // drains even while dl_tready is held low
        STATE_IDLE: begin
          if (drop_pending) begin
            drop_pending  <= 1'b0;
            queue_discard <= 8'hff;
            if (packet_open) begin
              packet_error  <= 1'b1;
              close_pending <= 1'b1;
            end
          end else if (queue_count != 4'd0 && head_discard) begin
            byte_ready <= 1'b1;
            state      <= STATE_BYTE;
          end else if (close_pending) begin
            close_pending <= 1'b0;
            state         <= STATE_CLOSE;
          end else if (queue_count != 4'd0 && packet_open) begin
            byte_ready <= 1'b1;
            state      <= STATE_BYTE;
          end else if (header_held && !packet_open) begin
            // every queued block belongs to the frame of a held header, so the header goes first
            state <= STATE_HEADER;
          end else if (queue_count != 4'd0 && queue_opens[queue_head]) begin
            held_word   <= {frame_number, 8'd0, queue_index[queue_head], 2'd0, queue_kind[queue_head]};
            fill        <= 3'd0;
            packet_open <= 1'b1;
          end
        end

        STATE_HEADER: begin
          if (beat_fire) begin
            header_beat <= header_beat + 2'd1;
            if (header_beat == 2'd2) begin
              header_held <= 1'b0;
              state       <= STATE_IDLE;
            end
          end
        end

        STATE_BYTE: begin
          if (byte_accept) begin
            byte_ready <= 1'b0;
            if (byte_block_last) begin
              prbs <= SEED;
            end else begin
              prbs <= prbs_next;
            end
            if (head_discard) begin
              state <= STATE_IDLE;
            end else begin
              case (fill[1:0])
                2'd0:    assembly[7:0]   <= clear_byte;
                2'd1:    assembly[15:8]  <= clear_byte;
                2'd2:    assembly[23:16] <= clear_byte;
                default: assembly[31:24] <= clear_byte;
              endcase
              if (fill == 3'd3) begin
                fill  <= 3'd4;
                state <= STATE_PUSH;
              end else begin
                fill <= fill + 3'd1;
                if (byte_block_last && queue_closes[queue_head]) begin
                  state <= STATE_CLOSE;
                end else begin
                  state <= STATE_IDLE;
                end
              end
            end
          end else if (drop_pending) begin
            byte_ready <= 1'b0;
            state      <= STATE_IDLE;
          end
        end

        // a full word waits in assembly while the held word leaves, and a drop discards it unless the
        // packet belongs to the frame before a held header
        STATE_PUSH: begin
          if (beat_fire) begin
            held_word <= assembly;
            fill      <= 3'd0;
            if (closing) begin
              state <= STATE_CLOSE;
            end else begin
              state <= STATE_IDLE;
            end
          end else if (drop_pending && !header_held) begin
            fill  <= 3'd0;
            state <= STATE_IDLE;
          end
        end

        STATE_CLOSE: begin
          if (beat_fire) begin
            if (fill == 3'd0) begin
              packet_open  <= 1'b0;
              packet_error <= 1'b0;
              state        <= STATE_IDLE;
            end else begin
              state <= STATE_TAIL;
            end
          end
        end

        STATE_TAIL: begin
          if (beat_fire) begin
            fill         <= 3'd0;
            packet_open  <= 1'b0;
            packet_error <= 1'b0;
            state        <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // the header's words are taken as soon as frame_ctrl offers them, also while a packet of the frame
      // before still waits at the port, so frame_ctrl is free of them; one header is held at a time
      if (header_valid && !header_held) begin
        header_number <= frame_number;
        header_cell   <= header_word0;
        header_timing <= header_word1;
        header_beat   <= 2'd0;
        header_ready  <= 1'b1;
        header_held   <= 1'b1;
      end

      // a header or a close waiting at the port does not hold up the discards of a drop: the header's
      // words are latched and the packet a close ends is already whole. Nor does a full word of the
      // frame before a held header, whose packet the drop does not touch
      if (state == STATE_HEADER || state == STATE_CLOSE || state == STATE_TAIL
          || (state == STATE_PUSH && header_held)) begin
        if (drop_pending) begin
          drop_pending  <= 1'b0;
          queue_discard <= 8'hff;
        end
        byte_ready <= (queue_count != 4'd0) && head_discard && !byte_accept && !beat_fire;
        if (byte_accept) begin
          prbs <= byte_block_last ? SEED : prbs_next;
        end
      end

      idle <= !drop_pending && !packet_drop && (queue_count == 4'd0) && !block_push && !queue_pop;
    end
  end

  // close after the word that ended the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
    end else if (state == STATE_BYTE && byte_accept) begin
      closing <= byte_block_last && queue_closes[queue_head] && !head_discard;
    end
  end

  // skid buffer next to the pins
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [3:0]  skid_keep;
  logic        skid_last;
  logic        skid_user;

  assign beat_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_tvalid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (dl_tvalid && !dl_tready) begin
      if (beat_fire) begin
        skid_valid <= 1'b1;
      end
    end else if (skid_valid) begin
      dl_tvalid  <= 1'b1;
      skid_valid <= 1'b0;
    end else begin
      dl_tvalid <= beat_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (dl_tvalid && !dl_tready && beat_fire) begin
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_last <= beat_last;
      skid_user <= beat_user;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_tdata <= 32'd0;
      dl_tkeep <= 4'd0;
      dl_tlast <= 1'b0;
      dl_tuser <= 1'b0;
    end else if (!dl_tvalid || dl_tready) begin
      if (skid_valid) begin
        dl_tdata <= skid_data;
        dl_tkeep <= skid_keep;
        dl_tlast <= skid_last;
        dl_tuser <= skid_user;
      end else if (beat_fire) begin
        dl_tdata <= beat_data;
        dl_tkeep <= beat_keep;
        dl_tlast <= beat_last;
        dl_tuser <= beat_user;
      end
    end
  end

endmodule
