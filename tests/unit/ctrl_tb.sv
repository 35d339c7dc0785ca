`timescale 1ns / 1ps

module ctrl_tb;

  // clocks, cfg_clk is core_clk divided by two with rising edges aligned; both change in
  // one process so that no flop of either domain sees the other's edge a delta late
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  initial begin
    forever begin
      #6.6667;
      core_clk = 1'b1;
      cfg_clk  = 1'b1;
      #6.6667;
      core_clk = 1'b0;
      #6.6667;
      core_clk = 1'b1;
      cfg_clk  = 1'b0;
      #6.6667;
      core_clk = 1'b0;
    end
  end

  // resets, synchronous in their own domains
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;
  logic core_in_reset;
  logic cfg_in_reset;

  always_ff @(posedge core_clk) begin
    core_in_reset <= !core_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_in_reset <= !cfg_rst_n;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t FAIL %s", $time, message);
  endtask

  // axi4-lite master
  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  // axi4-stream sink
  logic [31:0] dl_tdata;
  logic [3:0]  dl_tkeep;
  logic        dl_tlast;
  logic        dl_tuser;
  logic        dl_tvalid;
  logic        dl_tready = 1'b1;

  // unit interconnect
  logic        acquire_enable;
  logic [31:0] setup_threshold;
  logic        rearm_toggle;
  logic [3:0]  error_flags;
  logic [3:0]  irq_enable;
  logic        pre_wr_en;
  logic [9:0]  pre_wr_addr;
  logic [31:0] pre_wr_data;
  logic        pre_wr_ready;
  logic [3:0]  desc_rd_index;
  logic [31:0] desc_rd_data;
  logic [15:0] desc_ready;
  logic        desc_committed;
  logic [31:0] status_word;
  logic [31:0] cell_word;
  logic [31:0] timing_word;
  logic [12:0] search_cycles;
  logic [15:0] skipped_count;
  logic [15:0] frame_count;
  logic [3:0]  error_events;

  logic        detect_enable;
  logic [31:0] detect_threshold;
  logic        ring_rearm;
  logic        fifo_restart = 1'b0;
  logic        fifo_overflow = 1'b0;
  logic [9:0]  ring_wr_index;
  logic        detect_hit;
  logic        timing_close;
  logic [9:0]  timing_index;
  logic [15:0] timing_phase_step;
  logic        timing_strobe;
  logic        strobe_enable;
  logic        load_start;
  logic [9:0]  load_first_index;
  logic        load_busy;
  logic        load_overrun = 1'b0;
  logic        fft_park;
  logic        fft_done;
  logic [4:0]  fft_exponent;
  logic        chan_mem_search_owns;
  logic        search_start;
  logic        search_busy;
  logic        search_done;
  logic        pair_start;
  logic [6:0]  pair_cell_id;
  logic [1:0]  pair_segment;
  logic [2:0]  pair_offset;
  logic [4:0]  pair_exponent_a;
  logic [4:0]  pair_exponent_b;
  logic [7:0]  pair_symbol_index;
  logic        slot_req_valid;
  logic        slot_req_ready;
  logic [3:0]  slot_req_subchannel;
  logic        slot_req_qam16;
  logic        slot_req_keep;
  logic        slot_req_from_kept;
  logic        est_busy;
  logic        block_start;
  logic        block_ready;
  logic [11:0] block_coded_bits;
  logic        block_qam16;
  logic [2:0]  block_repetition;
  logic        decoder_busy;
  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        byte_block_last;
  logic        header_valid;
  logic        header_ready;
  logic        header_waiting;
  logic        block_push;
  logic        block_opens;
  logic        block_closes;
  logic [1:0]  packet_kind;
  logic [3:0]  packet_index;
  logic        packet_drop;
  logic        stream_idle;
  logic        stat_acquired;
  logic        stat_cell_valid;
  logic [3:0]  stat_error;
  logic        stat_irq;

  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  assign core_rst_sync_n = core_rst_n;
  assign cfg_rst_sync_n  = cfg_rst_n;

  cfg_regs u_cfg_regs (
    .clk             (cfg_clk),
    .rst_n           (cfg_rst_sync_n),
    .core_in_reset   (core_in_reset),
    .cfg_awaddr      (awaddr),
    .cfg_awvalid     (awvalid),
    .cfg_awready     (awready),
    .cfg_wdata       (wdata),
    .cfg_wstrb       (wstrb),
    .cfg_wvalid      (wvalid),
    .cfg_wready      (wready),
    .cfg_bresp       (bresp),
    .cfg_bvalid      (bvalid),
    .cfg_bready      (bready),
    .cfg_araddr      (araddr),
    .cfg_arvalid     (arvalid),
    .cfg_arready     (arready),
    .cfg_rdata       (rdata),
    .cfg_rresp       (rresp),
    .cfg_rvalid      (rvalid),
    .cfg_rready      (rready),
    .acquire_enable  (acquire_enable),
    .threshold       (setup_threshold),
    .rearm_toggle    (rearm_toggle),
    .error_flags     (error_flags),
    .irq_enable      (irq_enable),
    .pre_wr_en       (pre_wr_en),
    .pre_wr_addr     (pre_wr_addr),
    .pre_wr_data     (pre_wr_data),
    .pre_wr_ready    (pre_wr_ready),
    .desc_rd_index   (desc_rd_index),
    .desc_rd_data    (desc_rd_data),
    .desc_ready      (desc_ready),
    .desc_committed  (desc_committed),
    .status_word     (status_word),
    .cell_word       (cell_word),
    .timing_word     (timing_word),
    .search_cycles   (search_cycles),
    .skipped_count   (skipped_count),
    .frame_count     (frame_count),
    .error_events    (error_events)
  );

  frame_ctrl u_frame_ctrl (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .cfg_in_reset        (cfg_in_reset),
    .acquire_enable      (acquire_enable),
    .threshold           (setup_threshold),
    .rearm_toggle        (rearm_toggle),
    .error_flags         (error_flags),
    .irq_enable          (irq_enable),
    .detect_enable       (detect_enable),
    .detect_threshold    (detect_threshold),
    .ring_rearm          (ring_rearm),
    .fifo_restart        (fifo_restart),
    .fifo_overflow       (fifo_overflow),
    .ring_wr_index       (ring_wr_index),
    .detect_hit          (detect_hit),
    .timing_close        (timing_close),
    .timing_index        (timing_index),
    .timing_phase_step   (timing_phase_step),
    .strobe_enable       (strobe_enable),
    .load_start          (load_start),
    .load_first_index    (load_first_index),
    .load_busy           (load_busy),
    .load_overrun        (load_overrun),
    .fft_park            (fft_park),
    .fft_done            (fft_done),
    .fft_exponent        (fft_exponent),
    .chan_mem_search_owns(chan_mem_search_owns),
    .search_start        (search_start),
    .search_done         (search_done),
    .search_preamble     (7'd50),
    .search_segment      (2'd1),
    .search_offset       (3'b111),
    .pair_start          (pair_start),
    .pair_cell_id        (pair_cell_id),
    .pair_segment        (pair_segment),
    .pair_offset         (pair_offset),
    .pair_exponent_a     (pair_exponent_a),
    .pair_exponent_b     (pair_exponent_b),
    .pair_symbol_index   (pair_symbol_index),
    .slot_req_valid      (slot_req_valid),
    .slot_req_ready      (slot_req_ready),
    .slot_req_subchannel (slot_req_subchannel),
    .slot_req_qam16      (slot_req_qam16),
    .slot_req_keep       (slot_req_keep),
    .slot_req_from_kept  (slot_req_from_kept),
    .est_busy            (est_busy),
    .block_start         (block_start),
    .block_ready         (block_ready),
    .block_coded_bits    (block_coded_bits),
    .block_qam16         (block_qam16),
    .block_repetition    (block_repetition),
    .decoder_busy        (decoder_busy),
    .byte_valid          (byte_valid),
    .byte_ready          (byte_ready),
    .byte_data           (byte_data),
    .byte_block_last     (byte_block_last),
    .desc_rd_index       (desc_rd_index),
    .desc_rd_data        (desc_rd_data),
    .desc_ready          (desc_ready),
    .desc_committed      (desc_committed),
    .header_valid        (header_valid),
    .header_ready        (header_ready),
    .header_waiting      (header_waiting),
    .block_push          (block_push),
    .block_opens         (block_opens),
    .block_closes        (block_closes),
    .packet_kind         (packet_kind),
    .packet_index        (packet_index),
    .packet_drop         (packet_drop),
    .stream_idle         (stream_idle),
    .status_word         (status_word),
    .cell_word           (cell_word),
    .timing_word         (timing_word),
    .skipped_count       (skipped_count),
    .frame_count         (frame_count),
    .error_events        (error_events),
    .stat_acquired       (stat_acquired),
    .stat_cell_valid     (stat_cell_valid),
    .stat_error          (stat_error),
    .stat_irq            (stat_irq)
  );

  stream_out u_stream_out (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .header_valid   (header_valid),
    .header_ready   (header_ready),
    .header_word0   (cell_word),
    .header_word1   (timing_word),
    .frame_number   (frame_count),
    .header_waiting (header_waiting),
    .block_push     (block_push),
    .block_opens    (block_opens),
    .block_closes   (block_closes),
    .packet_kind    (packet_kind),
    .packet_index   (packet_index),
    .packet_drop    (packet_drop),
    .idle           (stream_idle),
    .byte_valid     (byte_valid),
    .byte_ready     (byte_ready),
    .byte_data      (byte_data),
    .byte_block_last(byte_block_last),
    .dl_tdata       (dl_tdata),
    .dl_tkeep       (dl_tkeep),
    .dl_tlast       (dl_tlast),
    .dl_tuser       (dl_tuser),
    .dl_tvalid      (dl_tvalid),
    .dl_tready      (dl_tready)
  );

  // strobe path as in the top level
  logic [2:0] strobe_stage;
  logic       ul_strobe;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      strobe_stage <= '0;
      ul_strobe    <= 1'b0;
    end else begin
      strobe_stage <= {strobe_stage[1:0], timing_strobe && strobe_enable};
      ul_strobe    <= strobe_stage[2];
    end
  end

  // ring age of the next symbol when the kept row is released
  int kept_release_age = -1;
  logic kept_waiting;

  always_ff @(posedge core_clk) begin
    kept_waiting <= status_word[5];
    if (kept_waiting && !status_word[5]) begin
      kept_release_age <= int'(10'(ring_wr_index - expected_first));
    end
  end

  // test knobs
  int  search_length = 5200;
  int  detect_delay  = 3000;
  bit  fch_broken    = 1'b0;
  bit  block_hold    = 1'b0;
  bit  stall_after_header = 1'b0;
  int  core_cycle    = 0;

  always_ff @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // sample ring stand-in, one write every 750 / 56 cycles
  int ring_phase = 0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_wr_index <= '0;
      ring_phase    <= 0;
    end else if (ring_phase + 56 >= 750) begin
      ring_phase    <= ring_phase + 56 - 750;
      ring_wr_index <= ring_wr_index + 10'd1;
    end else begin
      ring_phase <= ring_phase + 56;
    end
  end

  // detector and timing stand-ins
  int detect_count = -1;
  int timing_count = -1;
  int close_cycle  = 0;
  int strobe_cycle = 0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      detect_hit    <= 1'b0;
      timing_close  <= 1'b0;
      timing_strobe <= 1'b0;
      detect_count  <= -1;
      timing_count  <= -1;
    end else begin
      detect_hit    <= 1'b0;
      timing_close  <= 1'b0;
      timing_strobe <= (timing_count == 12);
      if (ring_rearm) begin
        detect_count <= detect_delay;
        timing_count <= -1;
      end else if (detect_enable && detect_count > 0) begin
        detect_count <= detect_count - 1;
      end else if (detect_enable && detect_count == 0) begin
        detect_hit   <= 1'b1;
        detect_count <= -1;
        timing_count <= 900;
      end
      if (timing_count > 0) begin
        timing_count <= timing_count - 1;
      end else if (timing_count == 0) begin
        timing_close      <= 1'b1;
        timing_index      <= ring_wr_index - 10'd600;
        timing_phase_step <= 16'h1234;
        timing_count      <= -1;
      end
      if (timing_strobe) begin
        close_cycle <= core_cycle;
      end
      if (ul_strobe) begin
        strobe_cycle <= core_cycle;
      end
    end
  end

  // fft stand-in: 512-cycle load, then 2,600 cycles of passes
  int   fft_count = -1;
  int   load_count = 0;
  int   symbols_loaded = 0;
  logic [9:0] expected_first;
  logic search_seen_done;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_busy <= 1'b0;
      fft_done  <= 1'b0;
      fft_count <= -1;
      symbols_loaded <= 0;
    end else begin
      fft_done <= 1'b0;
      if (timing_close) begin
        symbols_loaded <= 0;
        expected_first <= timing_index;
      end
      if (load_start) begin
        if (load_busy || fft_count >= 0) begin
          fail("load while the fft is busy");
        end
        if (10'(ring_wr_index - load_first_index) < 10'd511 || 10'(ring_wr_index - load_first_index) > 10'd984) begin
          fail($sformatf("symbol %0d loaded with %0d samples in the ring", symbols_loaded, 10'(ring_wr_index - load_first_index)));
        end
        if (load_first_index != expected_first) begin
          fail($sformatf("symbol %0d loaded from %0d, expected %0d", symbols_loaded, load_first_index, expected_first));
        end
        if (fft_park != (symbols_loaded == 0 || symbols_loaded[0])) begin
          fail($sformatf("symbol %0d park %0b", symbols_loaded, fft_park));
        end
        expected_first <= expected_first + 10'd576;
        symbols_loaded <= symbols_loaded + 1;
        load_busy      <= 1'b1;
        load_count     <= 512;
      end else if (load_busy) begin
        if (load_count == 1) begin
          load_busy <= 1'b0;
          fft_count <= 2600;
        end
        load_count <= load_count - 1;
      end
      if (fft_count > 0) begin
        fft_count <= fft_count - 1;
      end else if (fft_count == 0) begin
        fft_done     <= 1'b1;
        fft_exponent <= 5'(symbols_loaded);
        fft_count    <= -1;
      end
    end
  end

  // cell search stand-in with its table port
  int search_count = -1;
  logic [31:0] table_words [1024];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      search_busy  <= 1'b0;
      search_done  <= 1'b0;
      pre_wr_ready <= 1'b0;
      search_count <= -1;
      search_cycles <= '0;
    end else begin
      search_done  <= 1'b0;
      pre_wr_ready <= !search_busy && !search_start;
      if (pre_wr_en && pre_wr_ready) begin
        if ($test$plusargs("trace")) begin
          $display("%0t table write %0d %h", $time, pre_wr_addr, pre_wr_data);
        end
        table_words[pre_wr_addr] <= pre_wr_data;
        if (search_busy) begin
          fail("table written during a search");
        end
      end
      if (search_start) begin
        search_busy  <= 1'b1;
        search_count <= search_length;
        if (!chan_mem_search_owns) begin
          fail("search started without owning u_chan_mem");
        end
      end else if (search_count > 0) begin
        search_count <= search_count - 1;
      end else if (search_count == 0) begin
        search_busy   <= 1'b0;
        search_done   <= 1'b1;
        search_cycles <= 13'(search_length);
        search_count  <= -1;
      end
    end
  end

  // channel estimation stand-in, logs every request
  typedef struct {
    int  row;
    int  subchannel;
    bit  qam16;
    bit  keep;
    bit  kept;
  } request_t;

  request_t requests [$];
  int est_count = 0;
  int row_now = -1;
  int slot_credit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_req_ready <= 1'b0;
      est_busy       <= 1'b0;
      est_count      <= 0;
    end else begin
      if (pair_start) begin
        if (est_busy) begin
          fail("pair_start while chan_est is busy");
        end
        row_now <= (pair_symbol_index - 1) / 2;
        if (pair_cell_id != 7'd12 || pair_segment != 2'd1 || pair_offset != 3'b111) begin
          fail("pair parameters");
        end
      end
      slot_req_ready <= slot_req_valid && !slot_req_ready && (slot_req_keep || slot_credit > 0) && ($urandom_range(3) != 0);
      if (slot_req_valid && slot_req_ready) begin
        requests.push_back('{row_now, slot_req_subchannel, slot_req_qam16, slot_req_keep, slot_req_from_kept});
        est_count <= 60;
      end else if (est_count > 0) begin
        est_count <= est_count - 1;
      end
      est_busy <= (est_count > 1) || (slot_req_valid && slot_req_ready);
    end
  end

  // deinterleaver and decoder stand-in
  typedef struct {
    int coded_bits;
    bit qam16;
    int repetition;
    int slots;
    int serial;
    bit fch;
  } block_t;

  block_t filling [$];
  block_t decoding [$];
  int blocks_started = 0;
  int decode_count = -1;
  int byte_position = 0;
  logic [7:0] fch_bytes [6];
  logic [14:0] randomizer;

  function automatic logic [7:0] plain_byte(input int serial, input int position);
    return 8'((serial * 37 + position * 5 + 3) & 8'hff);
  endfunction

  function automatic logic [7:0] scramble(input logic [7:0] value, inout logic [14:0] state);
    logic [7:0] result;
    logic       feedback;
    for (int b = 7; b >= 0; b--) begin
      feedback  = state[14] ^ state[13];
      result[b] = value[b] ^ feedback;
      state     = {state[13:0], feedback};
    end
    return result;
  endfunction

  always_comb begin
    slot_credit = (filling.size() != 0) ? filling[0].slots : 0;
  end

  // the deinterleaver's ring of eight 128-byte pages, held here until the block's last byte
  function automatic int block_pages(input int coded_bits);
    return (coded_bits + 255) / 256;
  endfunction

  function automatic int pages_used();
    int pages = 0;
    foreach (filling[i]) pages += block_pages(filling[i].coded_bits);
    foreach (decoding[i]) pages += block_pages(decoding[i].coded_bits);
    return pages;
  endfunction

  always_ff @(posedge core_clk) begin
    logic [14:0] state;
    if (!core_rst_n) begin
      block_ready     <= 1'b0;
      byte_valid      <= 1'b0;
      decoder_busy    <= 1'b0;
      filling.delete();
      decoding.delete();
      decode_count    <= -1;
      blocks_started  <= 0;
    end else begin
      block_ready <= (pages_used() + (block_start ? block_pages(int'(block_coded_bits)) : 3) <= 8)
                     && !(block_start && block_ready) && !block_hold;
      if (block_start && block_ready) begin
        filling.push_back('{int'(block_coded_bits), block_qam16, int'(block_repetition),
                           int'(block_repetition) * int'(block_coded_bits) / (block_qam16 ? 192 : 96), blocks_started,
                           block_coded_bits == 12'd96 && block_repetition == 3'd4});
        blocks_started <= blocks_started + 1;
        block_ready    <= 1'b0;
      end
      if (slot_req_valid && slot_req_ready && !slot_req_keep) begin
        if (filling.size() == 0) begin
          fail("slot request without an open block");
        end else begin
          if (slot_req_qam16 != filling[0].qam16) begin
            fail($sformatf("slot request of the other modulation for block %0d", filling[0].serial));
          end
          filling[0].slots = filling[0].slots - 1;
          if (filling[0].slots == 0) begin
            decoding.push_back(filling.pop_front());
          end
        end
      end
      if (decode_count < 0 && decoding.size() != 0 && !byte_valid) begin
        decode_count  <= 300;
        byte_position <= 0;
        randomizer    <= 15'h5476;
      end else if (decode_count > 0) begin
        decode_count <= decode_count - 1;
      end else if (decode_count == 0 && (!byte_valid || byte_ready)) begin
        if (byte_valid && byte_ready && byte_block_last) begin
          byte_valid <= 1'b0;
          void'(decoding.pop_front());
          decode_count <= -1;
        end else begin
          state = randomizer;
          byte_valid      <= 1'b1;
          byte_data       <= decoding[0].fch ? fch_bytes[byte_position]
                                                        : scramble(plain_byte(decoding[0].serial, byte_position), state);
          randomizer      <= state;
          byte_block_last <= (byte_position == decoding[0].coded_bits / 16 - 1);
          byte_position   <= byte_position + 1;
        end
      end
      decoder_busy <= (filling.size() + decoding.size()) != 0;
    end
  end

  // frame_ctrl keeps at most eight blocks in the decoder
  int blocks_most = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && filling.size() + decoding.size() > blocks_most) begin
      blocks_most = filling.size() + decoding.size();
      if (blocks_most > 8) fail($sformatf("%0d blocks between block_start and their last byte", blocks_most));
    end
  end

  // stream sink, packets split on dl_tlast
  logic [7:0]  packet_bytes [$];
  logic [31:0] packet_first;
  int          packet_words = 0;
  logic [31:0] packet_log_tag [$];
  bit          packet_log_error [$];
  logic [7:0]  packet_log_bytes [$][$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      packet_words = 0;
      packet_bytes.delete();
    end else if (dl_tvalid && dl_tready) begin
      if (packet_words == 0) begin
        packet_first = dl_tdata;
        if (dl_tkeep != 4'hf) begin
          fail("tag word without all lanes");
        end
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (dl_tkeep[b]) begin
            packet_bytes.push_back(dl_tdata[8*b +: 8]);
          end
        end
        if (dl_tkeep != 4'hf && !dl_tlast) begin
          fail("partial word before the end of a packet");
        end
      end
      packet_words++;
      if (dl_tuser && !dl_tlast) begin
        fail("error mark on a beat that is not last");
      end
      if (dl_tlast) begin
        if (stall_after_header && packet_first[1:0] == 2'd0) begin
          dl_tready <= 1'b0;
        end
        if ($test$plusargs("trace")) begin
          $display("%0t packet %0d tag %h bytes %0d error %0b", $time, packet_log_tag.size(), packet_first,
                   packet_bytes.size(), dl_tuser);
        end
        packet_log_tag.push_back(packet_first);
        packet_log_error.push_back(dl_tuser);
        packet_log_bytes.push_back(packet_bytes);
        packet_bytes.delete();
        packet_words = 0;
      end
    end
  end

  // axi4-lite tasks on cfg_clk
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    @(posedge cfg_clk);
    awaddr  <= address;
    awvalid <= 1'b1;
    wdata   <= data;
    wstrb   <= strobe;
    wvalid  <= 1'b1;
    bready  <= 1'b1;
    do @(posedge cfg_clk); while (!(awvalid && awready));
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    while (!bvalid) @(posedge cfg_clk);
    response = bresp;
    @(posedge cfg_clk);
    bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge cfg_clk);
    araddr  <= address;
    arvalid <= 1'b1;
    rready  <= 1'b1;
    do @(posedge cfg_clk); while (!(arvalid && arready));
    arvalid <= 1'b0;
    while (!rvalid) @(posedge cfg_clk);
    data     = rdata;
    response = rresp;
    @(posedge cfg_clk);
    rready <= 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    if (response != 2'b00) begin
      fail($sformatf("write %h answered %0d", address, response));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response != 2'b00 || (data & mask) != expected) begin
      fail($sformatf("read %h gave %h/%0d, expected %h", address, data & mask, response, expected));
    end
  endtask

  function automatic logic [31:0] descriptor(input int pair, input int subchannel, input int slots, input bit qam16,
                                             input int repetition_code, input logic [7:0] tag);
    return {tag, 3'd0, 1'b1, 2'(repetition_code), qam16, 9'(slots), 4'(pair), 4'(subchannel)};
  endfunction

  // expected scheduling
  request_t expected_requests [$];
  block_t   expected_blocks [$];
  block_t   block_log [$];

  always_ff @(posedge core_clk) begin
    if (block_start && block_ready) begin
      block_log.push_back('{int'(block_coded_bits), block_qam16, int'(block_repetition), 0, 0, 1'b0});
    end
  end

  task automatic expect_slots(input int row, input int first, input int count, input bit qam16, input bit keep,
                              input bit kept);
    for (int i = 0; i < count; i++) begin
      expected_requests.push_back('{row, first + i, qam16, keep, kept});
    end
  endtask

  task automatic expect_block(input int coded_bits, input bit qam16, input int repetition);
    expected_blocks.push_back('{coded_bits, qam16, repetition, 0, 0, 1'b0});
  endtask

  task automatic check_schedule(input string name);
    if (requests.size() != expected_requests.size()) begin
      fail($sformatf("%s: %0d slot requests, expected %0d", name, requests.size(), expected_requests.size()));
    end
    for (int i = 0; i < requests.size() && i < expected_requests.size(); i++) begin
      if (requests[i].row != expected_requests[i].row || requests[i].subchannel != expected_requests[i].subchannel
          || (!requests[i].keep && requests[i].qam16 != expected_requests[i].qam16)
          || requests[i].keep != expected_requests[i].keep || requests[i].kept != expected_requests[i].kept) begin
        fail($sformatf("%s: request %0d is row %0d sub %0d qam %0d keep %0d kept %0d, expected %0d %0d %0d %0d %0d",
                       name, i, requests[i].row, requests[i].subchannel, requests[i].qam16, requests[i].keep,
                       requests[i].kept, expected_requests[i].row, expected_requests[i].subchannel,
                       expected_requests[i].qam16, expected_requests[i].keep, expected_requests[i].kept));
      end
    end
    if (block_log.size() != expected_blocks.size()) begin
      fail($sformatf("%s: %0d blocks, expected %0d", name, block_log.size(), expected_blocks.size()));
    end
    for (int i = 0; i < block_log.size() && i < expected_blocks.size(); i++) begin
      if (block_log[i].coded_bits != expected_blocks[i].coded_bits || block_log[i].qam16 != expected_blocks[i].qam16
          || block_log[i].repetition != expected_blocks[i].repetition) begin
        fail($sformatf("%s: block %0d is %0d/%0d/%0d, expected %0d/%0d/%0d", name, i, block_log[i].coded_bits,
                       block_log[i].qam16, block_log[i].repetition, expected_blocks[i].coded_bits,
                       expected_blocks[i].qam16, expected_blocks[i].repetition));
      end
    end
    requests.delete();
    expected_requests.delete();
    block_log.delete();
    expected_blocks.delete();
  endtask

  // packet checks against the stand-in decoder's plain bytes
  int serial_base = 0;

  task automatic check_packet(input int index, input logic [1:0] kind, input int descriptor_index,
                              input int first_serial, input int blocks, input int block_bytes [],
                              input bit error_mark);
    int position;
    int serial;
    if (index >= packet_log_tag.size()) begin
      fail($sformatf("packet %0d missing", index));
      return;
    end
    if (packet_log_tag[index][1:0] != kind || packet_log_tag[index][7:4] != 4'(descriptor_index)
        || packet_log_tag[index][31:16] != frame_count) begin
      fail($sformatf("packet %0d tag %h", index, packet_log_tag[index]));
    end
    if (packet_log_error[index] != error_mark) begin
      fail($sformatf("packet %0d error mark %0b", index, packet_log_error[index]));
    end
    if (error_mark) begin
      return;
    end
    position = 0;
    for (int b = 0; b < blocks; b++) begin
      serial = first_serial + b;
      for (int i = 0; i < block_bytes[b]; i++) begin
        if (position >= packet_log_bytes[index].size()) begin
          fail($sformatf("packet %0d short at %0d", index, position));
          return;
        end
        if (packet_log_bytes[index][position] != ((first_serial < 0) ? fch_bytes[i] : plain_byte(serial, i))) begin
          fail($sformatf("packet %0d byte %0d is %h", index, position, packet_log_bytes[index][position]));
          return;
        end
        position++;
      end
    end
    if (position != packet_log_bytes[index].size()) begin
      fail($sformatf("packet %0d has %0d bytes, expected %0d", index, packet_log_bytes[index].size(), position));
    end
  endtask

  task automatic wait_packets(input int count, input int limit);
    int waited;
    waited = 0;
    while (packet_log_tag.size() < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (packet_log_tag.size() < count) begin
      fail($sformatf("timeout waiting for packet %0d", count));
    end
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit);
    int waited;
    waited = 0;
    while (status_word[bit_index] != value && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (status_word[bit_index] != value) begin
      fail($sformatf("timeout waiting for status bit %0d", bit_index));
    end
  endtask

  task automatic set_fch(input int repetition_code, input int length, input int pairs);
    logic [23:0] prefix;
    prefix = {6'b111111, 1'b0, 2'(repetition_code), 3'd0, 8'(length), 4'(pairs)};
    fch_bytes[0] = prefix[23:16];
    fch_bytes[1] = prefix[15:8];
    fch_bytes[2] = prefix[7:0];
    fch_bytes[3] = prefix[23:16];
    fch_bytes[4] = prefix[15:8];
    fch_bytes[5] = fch_broken ? ~prefix[7:0] : prefix[7:0];
  endtask

  // simultaneous read and write of one register
  task automatic same_cycle_access();
    logic [31:0] data;
    @(posedge cfg_clk);
    awaddr  <= 16'h0010;
    awvalid <= 1'b1;
    wdata   <= 32'h0000_0005;
    wstrb   <= 4'hf;
    wvalid  <= 1'b1;
    bready  <= 1'b1;
    araddr  <= 16'h0010;
    arvalid <= 1'b1;
    rready  <= 1'b1;
    do @(posedge cfg_clk); while (!(awready && arready));
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    arvalid <= 1'b0;
    while (!rvalid) @(posedge cfg_clk);
    data = rdata;
    if (data != 32'h0000_0003) begin
      fail($sformatf("read in the write's cycle gave %h", data));
    end
    @(posedge cfg_clk);
    bready <= 1'b0;
    rready <= 1'b0;
    read_expect(16'h0010, 32'hffff_ffff, 32'h0000_0005);
  endtask

  // responses held back by the master
  task automatic backpressure_access();
    int hold;
    @(posedge cfg_clk);
    araddr  <= 16'h0004;
    arvalid <= 1'b1;
    rready  <= 1'b0;
    do @(posedge cfg_clk); while (!arready);
    arvalid <= 1'b0;
    for (hold = 0; hold < 6; hold++) begin
      @(posedge cfg_clk);
      if (!rvalid) begin
        fail("rvalid dropped while rready low");
      end
    end
    rready <= 1'b1;
    @(posedge cfg_clk);
    rready <= 1'b0;
    @(posedge cfg_clk);
    if (rvalid) begin
      fail("rvalid after the handshake");
    end
    awaddr  <= 16'h0004;
    awvalid <= 1'b1;
    wdata   <= 32'h0000_2000;
    wstrb   <= 4'b0011;
    wvalid  <= 1'b1;
    bready  <= 1'b0;
    do @(posedge cfg_clk); while (!awready);
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    for (hold = 0; hold < 6; hold++) begin
      @(posedge cfg_clk);
      if (!bvalid && hold > 0) begin
        fail("bvalid dropped while bready low");
      end
    end
    bready <= 1'b1;
    @(posedge cfg_clk);
    bready <= 1'b0;
  endtask

  // descriptor writes once the dl-map packet has left
  task automatic frame_descriptors(input logic [7:0] tag, input bit late_kept);
    if (late_kept) begin
      wait_status(5, 1'b1, 40000);
      wait_status(5, 1'b0, 40000);
    end
    write_ok(16'h0100, descriptor(0, 9, 6, 1'b0, 0, tag));
    write_ok(16'h0104, descriptor(1, 0, 15, 1'b1, 0, tag));
    write_ok(16'h0108, descriptor(2, 3, 4, 1'b0, 1, tag));
    write_ok(16'h0028, {23'd0, 1'b1, tag});
  endtask

  task automatic expect_frame(input bit kept_burst, input bit late_kept);
    expect_block(96, 1'b0, 4);
    expect_slots(0, 0, 4, 1'b0, 1'b0, 1'b0);
    expect_block(480, 1'b0, 1);
    expect_slots(0, 4, 5, 1'b0, 1'b0, 1'b0);
    expect_slots(0, 9, 6, 1'b0, 1'b1, 1'b0);
    if (kept_burst) begin
      expect_block(576, 1'b0, 1);
      expect_slots(0, 9, 6, 1'b0, 1'b0, 1'b1);
    end
    for (int b = 0; b < 5; b++) begin
      expect_block(576, 1'b1, 1);
      expect_slots(1, 3 * b, 3, 1'b1, 1'b0, 1'b0);
    end
    expect_block(192, 1'b0, 2);
    expect_slots(2, 3, 4, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic check_frame_packets(input int first_packet, input bit kept_burst);
    int sizes [];
    int serial;
    int packet;
    serial = serial_base;
    packet = first_packet;
    if (packet_log_tag[packet][1:0] != 2'd0 || packet_log_bytes[packet].size() != 8) begin
      fail("header packet");
    end
    packet++;
    sizes = new[1];
    sizes[0] = 6;
    check_packet(packet, 2'd1, 0, -1, 1, sizes, 1'b0);
    packet++;
    sizes[0] = 30;
    check_packet(packet, 2'd2, 0, serial + 1, 1, sizes, 1'b0);
    packet++;
    serial = serial + 2;
    if (kept_burst) begin
      sizes[0] = 36;
      check_packet(packet, 2'd3, 0, serial, 1, sizes, 1'b0);
      packet++;
      serial++;
    end
    sizes = new[5];
    foreach (sizes[i]) sizes[i] = 36;
    check_packet(packet, 2'd3, 1, serial, 5, sizes, 1'b0);
    packet++;
    serial = serial + 5;
    sizes = new[1];
    sizes[0] = 12;
    check_packet(packet, 2'd3, 2, serial, 1, sizes, 1'b0);
  endtask

  // after an overrun with dl_tready low the decoder drains and detection starts again, and the
  // packet at the port closes once dl_tready returns
  task automatic drained_while_stalled(input string name, input bit error_mark);
    int packets_stalled;
    packets_stalled = packet_log_tag.size();
    wait_status(7, 1'b1, 20000);
    if (status_word[6]) fail($sformatf("%s: DRAINING with ARMED", name));
    if (dl_tready || packet_log_tag.size() != packets_stalled) begin
      fail($sformatf("%s: packet ended while dl_tready was low", name));
    end
    repeat (200) @(posedge core_clk);
    dl_tready <= 1'b1;
    wait_packets(packets_stalled + 1, 1000);
    if (packet_log_error[packets_stalled] != error_mark) begin
      fail($sformatf("%s: packet after the stall has error mark %0b", name, packet_log_error[packets_stalled]));
    end
  endtask

  // main sequence
  logic [31:0] data;
  logic [1:0]  response;
  int          packets_before;
  int          skipped_before;
  int          serial_at_frame;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("ctrl_tb.vcd");
      $dumpvars(0, ctrl_tb);
    end
    set_fch(0, 5, 3);

    // reset both domains, then access in the first cycle after release
    repeat (8) @(posedge cfg_clk);
    core_rst_n <= 1'b1;
    cfg_rst_n  <= 1'b1;
    araddr  <= 16'h0004;
    arvalid <= 1'b1;
    rready  <= 1'b1;
    awaddr  <= 16'h0010;
    awvalid <= 1'b1;
    wdata   <= 32'h0000_0003;
    wstrb   <= 4'hf;
    wvalid  <= 1'b1;
    bready  <= 1'b1;
    @(posedge cfg_clk);
    while (!(arready && awready)) @(posedge cfg_clk);
    arvalid <= 1'b0;
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    while (!rvalid) @(posedge cfg_clk);
    if (rdata != 32'h0000_114e || rresp != 2'b00) begin
      fail($sformatf("first read after reset %h", rdata));
    end
    @(posedge cfg_clk);
    rready <= 1'b0;
    bready <= 1'b0;
    read_expect(16'h0010, 32'hffff_ffff, 32'h0000_0003);
    $display("%0t reset and first access done", $time);

    // axi4-lite corner cases
    same_cycle_access();
    backpressure_access();
    read_expect(16'h0004, 32'hffff_ffff, 32'h0000_2000);
    axi_read(16'h0040, data, response);
    if (response != 2'b10) fail("unmapped read not SLVERR");
    axi_write(16'h0800, 32'h1, 4'hf, response);
    if (response != 2'b10) fail("unmapped write not SLVERR");
    axi_read(16'h1004, data, response);
    if (response != 2'b10) fail("table read not SLVERR");
    axi_write(16'h0100, 32'h1, 4'h1, response);
    if (response != 2'b10) fail("partial descriptor write not SLVERR");
    axi_write(16'h1000, 32'h1, 4'h3, response);
    if (response != 2'b10) fail("partial table write not SLVERR");
    write_ok(16'h0004, 32'h0000_114e);
    $display("%0t axi4-lite cases done", $time);

    // preamble table
    for (int i = 0; i < 4; i++) begin
      write_ok(16'h1000 + 16'(4 * i * 97), 32'hA5A5_0000 + 32'(i));
    end
    repeat (4) @(posedge core_clk);
    for (int i = 0; i < 4; i++) begin
      if (table_words[i * 97] != 32'hA5A5_0000 + 32'(i)) begin
        fail($sformatf("table word %0d", i * 97));
      end
    end

    // frame 1, descriptors in time, the kept row's burst demapped from u_chan_mem
    write_ok(16'h0010, 32'h0000_000f);
    packets_before = packet_log_tag.size();
    serial_base = blocks_started;
    expect_frame(1'b1, 1'b0);
    write_ok(16'h0000, 32'h0000_0001);

    // a table write during the search waits for its end
    wait_status(2, 1'b1, 40000);
    write_ok(16'h1000 + 16'd8, 32'h5A5A_5A5A);
    if (search_busy || !status_word[1]) begin
      fail("table write completed during the search");
    end
    wait_packets(packets_before + 3, 60000);
    if (strobe_cycle - close_cycle != 4) begin
      fail($sformatf("ul_strobe %0d cycles after the timing strobe", strobe_cycle - close_cycle));
    end
    frame_descriptors(packet_log_tag[packets_before][23:16], 1'b0);

    // rewriting a descriptor while its burst is demapped changes nothing
    while (requests.size() == 0 || requests[requests.size() - 1].row != 1) @(posedge core_clk);
    write_ok(16'h0104, descriptor(1, 0, 3, 1'b1, 0, packet_log_tag[packets_before][23:16]));
    read_expect(16'h0104, 32'h0001_ffff, 32'h0000_0310);
    wait_packets(packets_before + 6, 80000);
    wait_status(7, 1'b1, 20000);
    check_schedule("frame 1");
    check_frame_packets(packets_before, 1'b1);
    if (table_words[2] != 32'h5A5A_5A5A) fail("table write after the search");
    read_expect(16'h0020, 32'hffff, 32'h0);
    read_expect(16'h0024, 32'hffff, 32'h1);
    read_expect(16'h0014, 32'h007f_3f7f, 32'h0071_0c32);
    read_expect(16'h001c, 32'h1fff, 32'(search_length));
    $display("%0t frame 1 done", $time);

    // frame 2, the kept row's descriptor arrives after its deadline
    packets_before = packet_log_tag.size();
    serial_base = blocks_started;
    expect_frame(1'b0, 1'b1);
    wait_packets(packets_before + 3, 80000);
    frame_descriptors(packet_log_tag[packets_before][23:16], 1'b1);
    wait_packets(packets_before + 5, 80000);
    wait_status(7, 1'b1, 20000);
    check_schedule("frame 2");
    check_frame_packets(packets_before, 1'b0);
    read_expect(16'h0020, 32'hffff, 32'h1);
    if (kept_release_age < 696 || kept_release_age > 697) begin
      fail($sformatf("kept row released at an age of %0d samples, deadline 696", kept_release_age));
    end
    $display("%0t frame 2 done, kept row released at age %0d", $time, kept_release_age);

    // frame 3, a long dl_tready stall overruns the ring
    packets_before = packet_log_tag.size();
    wait_packets(packets_before + 3, 80000);
    frame_descriptors(packet_log_tag[packets_before][23:16], 1'b0);
    dl_tready <= 1'b0;
    while (stat_error[0] == 1'b0 && core_cycle < 3_000_000) @(posedge core_clk);
    if (!stat_irq) fail("no interrupt on overrun");
    drained_while_stalled("frame 3", 1'b1);
    read_expect(16'h000c, 32'hf, 32'h1);
    write_ok(16'h000c, 32'h1);
    read_expect(16'h000c, 32'hf, 32'h0);
    repeat (4) @(posedge core_clk);
    if (stat_irq || stat_error != 4'd0) fail("interrupt after clearing");
    $display("%0t frame 3 done", $time);
    requests.delete();
    expected_requests.delete();
    block_log.delete();
    expected_blocks.delete();

    // frame 4, REARM while the first 16-QAM block waits for the deinterleaver after a QPSK burst
    packets_before = packet_log_tag.size();
    wait_packets(packets_before + 3, 80000);
    frame_descriptors(packet_log_tag[packets_before][23:16], 1'b0);
    while (!(block_start && block_ready && !block_qam16 && block_coded_bits == 12'd576)) @(posedge core_clk);
    block_hold = 1'b1;
    while (!block_start || !block_qam16) @(posedge core_clk);
    write_ok(16'h0000, 32'h0000_0003);
    wait_status(0, 1'b0, 2000);
    repeat (100) @(posedge core_clk);
    block_hold = 1'b0;
    wait_status(7, 1'b1, 20000);
    if (status_word[6]) fail("frame 4: DRAINING with ARMED");
    if (!packet_log_error[packet_log_error.size() - 1]) fail("frame 4: open packet not marked");
    read_expect(16'h000c, 32'hf, 32'h0);
    $display("%0t frame 4 done", $time);

    // frame 5, dl_tready low after the header, so that the whole fch packet waits at the port for its close
    packets_before = packet_log_tag.size();
    frame_descriptors(8'(frame_count + 1), 1'b0);
    stall_after_header = 1'b1;
    while (stat_error[0] == 1'b0 && core_cycle < 6_000_000) @(posedge core_clk);
    if (!stat_error[0]) fail("frame 5: no overrun");
    stall_after_header = 1'b0;
    drained_while_stalled("frame 5", 1'b0);
    if (packet_log_tag.size() != packets_before + 2 || packet_log_tag[packets_before + 1][1:0] != 2'd1
        || packet_log_bytes[packets_before + 1].size() != 6) begin
      fail("frame 5: the fch packet did not end whole after the stall");
    end
    write_ok(16'h000c, 32'h1);
    $display("%0t frame 5 done", $time);
    requests.delete();
    expected_requests.delete();
    block_log.delete();
    expected_blocks.delete();

    // core reset alone in mid-frame
    packets_before = packet_log_tag.size();
    wait_packets(packets_before + 2, 80000);
    repeat (500) @(posedge core_clk);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (2) @(posedge core_clk);
    read_expect(16'h0000, 32'h1, 32'h1);
    if (!core_in_reset) fail("cfg read waited for the core");
    fork
      begin
        axi_read(16'h0008, data, response);
        if (core_in_reset) fail("status read accepted in core reset");
        if (data[0]) fail("status after core reset");
      end
      begin
        repeat (30) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
    join
    write_ok(16'h1000, 32'h7777_0000);
    repeat (4) @(posedge core_clk);
    if (table_words[0] != 32'h7777_0000) fail("table write after core reset");
    requests.delete();
    block_log.delete();
    packets_before = packet_log_tag.size();
    wait_packets(packets_before + 3, 80000);
    frame_descriptors(packet_log_tag[packets_before][23:16], 1'b0);
    wait_status(7, 1'b1, 80000);
    if (packet_log_tag.size() != packets_before + 6) fail("frame after core reset");
    $display("%0t core reset done", $time);
    requests.delete();
    block_log.delete();

    // cfg reset alone in mid-frame
    packets_before = packet_log_tag.size();
    skipped_before = skipped_count;
    wait_packets(packets_before + 3, 80000);
    frame_descriptors(packet_log_tag[packets_before][23:16], 1'b0);
    wait_packets(packets_before + 5, 80000);
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    repeat (3) @(posedge cfg_clk);
    if (stat_irq) fail("interrupt while cfg is in reset");
    cfg_rst_n <= 1'b1;
    read_expect(16'h0000, 32'hffff_ffff, 32'h0);
    wait_status(7, 1'b0, 80000);
    wait_status(0, 1'b0, 80000);
    repeat (100) @(posedge core_clk);
    if (skipped_count != skipped_before) fail("skips after cfg reset");
    if (detect_enable) fail("detector armed after cfg reset");
    $display("%0t cfg reset done", $time);

    // commit ends the frame after its last burst, before the pair count
    write_ok(16'h0000, 32'h0000_0001);
    packets_before = packet_log_tag.size();
    wait_packets(packets_before + 3, 80000);
    write_ok(16'h0100, descriptor(0, 9, 6, 1'b0, 0, packet_log_tag[packets_before][23:16]));
    write_ok(16'h0104, descriptor(1, 0, 15, 1'b1, 0, packet_log_tag[packets_before][23:16]));
    write_ok(16'h0108, 32'h0);
    write_ok(16'h0028, {23'd0, 1'b1, packet_log_tag[packets_before][23:16]});
    wait_status(7, 1'b1, 80000);
    if (symbols_loaded != 5) fail($sformatf("%0d symbols loaded in a committed frame", symbols_loaded));
    if (packet_log_tag.size() != packets_before + 5) fail("packets of a committed frame");
    write_ok(16'h0000, 32'h0);
    wait_status(7, 1'b0, 80000);
    $display("%0t commit done", $time);

    // fch that fails its check
    requests.delete();
    block_log.delete();
    fch_broken = 1'b1;
    set_fch(0, 5, 3);
    write_ok(16'h0000, 32'h0000_0001);
    while (!stat_error[3] && core_cycle < 8_000_000) @(posedge core_clk);
    if (!stat_error[3]) fail("fch error flag");
    write_ok(16'h000c, 32'h8);
    fch_broken = 1'b0;
    set_fch(0, 5, 3);
    $display("%0t fch check done", $time);

    // cell search that ends too late
    search_length = 7000;
    while (!stat_error[1] && core_cycle < 9_000_000) @(posedge core_clk);
    if (!stat_error[1]) fail("late search flag");
    write_ok(16'h0000, 32'h0);
    search_length = 5200;
    $display("%0t late search done", $time);

    // a row of one-slot blocks keeps eight blocks in the decoder
    write_ok(16'h000c, 32'h2);
    requests.delete();
    block_log.delete();
    set_fch(0, 11, 2);
    blocks_most    = 0;
    serial_base    = blocks_started;
    packets_before = packet_log_tag.size();
    write_ok(16'h0000, 32'h0000_0001);
    expect_block(96, 1'b0, 4);
    expect_slots(0, 0, 4, 1'b0, 1'b0, 1'b0);
    expect_block(576, 1'b0, 1);
    expect_slots(0, 4, 6, 1'b0, 1'b0, 1'b0);
    expect_block(480, 1'b0, 1);
    expect_slots(0, 10, 5, 1'b0, 1'b0, 1'b0);
    for (int b = 0; b < 15; b++) begin
      expect_block(192, 1'b1, 1);
      expect_slots(1, b, 1, 1'b1, 1'b0, 1'b0);
    end
    wait_packets(packets_before + 3, 80000);
    for (int d = 0; d < 15; d++) begin
      write_ok(16'h0100 + 16'(4 * d), descriptor(1, d, 1, 1'b1, 0, packet_log_tag[packets_before][23:16]));
    end
    wait_packets(packets_before + 18, 200000);
    write_ok(16'h0000, 32'h0);
    wait_status(7, 1'b0, 80000);
    check_schedule("one-slot row");
    begin
      int sizes [];
      sizes = new[1];
      sizes[0] = 6;
      check_packet(packets_before + 1, 2'd1, 0, -1, 1, sizes, 1'b0);
      sizes = new[2];
      sizes[0] = 36;
      sizes[1] = 30;
      check_packet(packets_before + 2, 2'd2, 0, serial_base + 1, 2, sizes, 1'b0);
      sizes = new[1];
      sizes[0] = 12;
      for (int d = 0; d < 15; d++) begin
        check_packet(packets_before + 3 + d, 2'd3, d, serial_base + 3 + d, 1, sizes, 1'b0);
      end
    end
    if (blocks_most != 8) fail($sformatf("at most %0d blocks in the decoder in a row of one-slot blocks, 8 expected", blocks_most));
    $display("%0t one-slot row done, %0d blocks in the decoder", $time, blocks_most);

    repeat (100) @(posedge core_clk);
    if (errors == 0) begin
      $display("PASS ctrl_tb");
    end else begin
      $display("FAIL ctrl_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    fail("global timeout");
    $display("FAIL ctrl_tb, %0d errors", errors);
    $finish;
  end

endmodule
