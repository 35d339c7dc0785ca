module jaipur_rx #(
  parameter int LANES = 16
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        rx_rst_n,

  // sample port
  input  logic        rx_fclk,
  input  logic [5:0]  rx_data,
  input  logic        rx_frame,

  // axi4-lite slave
  input  logic [15:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [15:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,

  // axi4-stream master
  output logic [31:0] dl_tdata,
  output logic [3:0]  dl_tkeep,
  output logic        dl_tlast,
  output logic        dl_tuser,
  output logic        dl_tvalid,
  input  logic        dl_tready,

  // status and strobe
  output logic        stat_acquired,
  output logic        stat_cell_valid,
  output logic [3:0]  stat_error,
  output logic        stat_irq,
  output logic        ul_strobe,

  // scan
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clock roots
  logic core_clk_root;
  logic cfg_clk_root;
  logic rx_clk_root;

  clock_mux u_core_clk_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (core_clk_root)
  );

  clock_mux u_cfg_clk_mux (
    .clk_func (cfg_clk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (cfg_clk_root)
  );

  clock_mux u_rx_clk_mux (
    .clk_func (rx_fclk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (rx_clk_root)
  );

  // reset synchronizers
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic rx_rst_sync_n;

  reset_sync #(.ASYNC_ASSERT(0)) u_core_reset_sync (
    .clk      (core_clk_root),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_sync_n)
  );

  reset_sync #(.ASYNC_ASSERT(0)) u_cfg_reset_sync (
    .clk      (cfg_clk_root),
    .rst_in_n (cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_rst_sync_n)
  );

  reset_sync #(.ASYNC_ASSERT(1)) u_rx_reset_sync (
    .clk      (rx_clk_root),
    .rst_in_n (rx_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rx_rst_sync_n)
  );

  // in-reset flags between the timed pair
  logic core_in_reset;
  logic core_reset_tail;
  logic cfg_in_reset;

  // the core flag is held one cycle longer, so that a one-cycle core reset still meets a cfg_clk edge
  always_ff @(posedge core_clk_root) begin
    core_reset_tail <= !core_rst_sync_n;
    core_in_reset   <= !core_rst_sync_n || core_reset_tail;
  end

  always_ff @(posedge cfg_clk_root) begin
    cfg_in_reset <= !cfg_rst_sync_n;
  end

  // sample capture, rx_fclk side
  logic [23:0] capture_sample;
  logic        capture_valid;

  rx_capture u_rx_capture (
    .clk           (rx_clk_root),
    .rst_n         (rx_rst_sync_n),
    .rx_data       (rx_data),
    .rx_frame      (rx_frame),
    .sample        (capture_sample),
    .sample_valid  (capture_valid)
  );

  // crossing fifo
  logic [23:0] fifo_sample;
  logic        fifo_valid;
  logic        fifo_restart;
  logic        fifo_overflow;

  rx_sample_fifo u_rx_sample_fifo (
    .wr_clk        (rx_clk_root),
    .wr_rst_n      (rx_rst_sync_n),
    .wr_sample     (capture_sample),
    .wr_valid      (capture_valid),
    .rd_clk        (core_clk_root),
    .rd_rst_n      (core_rst_sync_n),
    .scan_mode     (scan_mode),
    .rd_sample     (fifo_sample),
    .rd_valid      (fifo_valid),
    .rd_restart    (fifo_restart),
    .rd_overflow   (fifo_overflow)
  );

  // decimation
  logic [15:0] dec_i;
  logic [15:0] dec_q;
  logic        dec_valid;

  rx_decimator u_rx_decimator (
    .clk           (core_clk_root),
    .rst_n         (core_rst_sync_n),
    .in_sample     (fifo_sample),
    .in_valid      (fifo_valid),
    .out_i         (dec_i),
    .out_q         (dec_q),
    .out_valid     (dec_valid)
  );

  // sample ring
  logic [9:0]  ring_wr_index;
  logic [10:0] ring_fill;
  logic        lag_valid;
  logic [31:0] lag_current;
  logic [31:0] lag_170;
  logic [31:0] lag_340;
  logic [31:0] lag_510;
  logic [31:0] lag_512;
  logic [31:0] lag_064;
  logic [31:0] lag_576;
  logic        ring_rearm;
  logic        load_start;
  logic [9:0]  load_first_index;
  logic        load_busy;
  logic        raw_load_valid;
  logic [31:0] raw_load_sample;
  logic        raw_load_last;
  logic        load_overrun;

  sample_buffer u_sample_buffer (
    .clk             (core_clk_root),
    .rst_n           (core_rst_sync_n),
    .scan_mode       (scan_mode),
    .in_i            (dec_i),
    .in_q            (dec_q),
    .in_valid        (dec_valid),
    .rearm           (ring_rearm),
    .wr_index        (ring_wr_index),
    .fill            (ring_fill),
    .lag_valid       (lag_valid),
    .lag_current     (lag_current),
    .lag_170         (lag_170),
    .lag_340         (lag_340),
    .lag_510         (lag_510),
    .lag_512         (lag_512),
    .lag_064         (lag_064),
    .lag_576         (lag_576),
    .load_start      (load_start),
    .load_first_index(load_first_index),
    .load_busy       (load_busy),
    .load_valid      (raw_load_valid),
    .load_sample     (raw_load_sample),
    .load_last       (raw_load_last),
    .load_overrun    (load_overrun)
  );

  // frame detection
  logic [31:0] detect_threshold;
  logic        detect_enable;
  logic        detect_hit;
  logic [9:0]  detect_index;

  sync_detect u_sync_detect (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sync_n),
    .rearm          (ring_rearm),
    .enable         (detect_enable),
    .threshold      (detect_threshold),
    .lag_valid      (lag_valid),
    .lag_current    (lag_current),
    .lag_170        (lag_170),
    .lag_340        (lag_340),
    .lag_510        (lag_510),
    .fill           (ring_fill),
    .hit            (detect_hit),
    .hit_index      (detect_index)
  );

  // cp timing search and fractional offset
  logic        timing_close;
  logic [9:0]  timing_index;
  logic [15:0] timing_phase_step;
  logic        timing_strobe;
  logic        strobe_enable;
  logic [15:0] timing_gamma_peak;

  sync_timing u_sync_timing (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sync_n),
    .rearm          (ring_rearm),
    .start          (detect_hit),
    .decimated_valid(dec_valid),
    .lag_valid      (lag_valid),
    .lag_current    (lag_current),
    .lag_064        (lag_064),
    .lag_512        (lag_512),
    .lag_576        (lag_576),
    .wr_index       (ring_wr_index),
    .close          (timing_close),
    .close_index    (timing_index),
    .phase_step     (timing_phase_step),
    .peak_magnitude (timing_gamma_peak),
    .strobe         (timing_strobe)
  );

  // derotation on the fft load path
  logic        load_valid;
  logic [15:0] load_i;
  logic [15:0] load_q;
  logic        load_last;

  sync_derotator u_sync_derotator (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sync_n),
    .rearm          (ring_rearm),
    .phase_step     (timing_phase_step),
    .phase_load     (timing_close),
    .load_start     (load_start),
    .load_first_index(load_first_index),
    .in_valid       (raw_load_valid),
    .in_sample      (raw_load_sample),
    .in_last        (raw_load_last),
    .out_valid      (load_valid),
    .out_i          (load_i),
    .out_q          (load_q),
    .out_last       (load_last)
  );

  // fft
  logic        fft_park;
  logic        fft_done;
  logic        fft_busy;
  logic [4:0]  fft_exponent;
  logic        tone_rd_en;
  logic [8:0]  tone_rd_addr;
  logic [31:0] tone_rd_data;
  logic        park_wr_en;
  logic [8:0]  park_wr_addr;
  logic [31:0] park_wr_data;

  fft512 u_fft512 (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sync_n),
    .scan_mode      (scan_mode),
    .in_valid       (load_valid),
    .in_i           (load_i),
    .in_q           (load_q),
    .in_last        (load_last),
    .park           (fft_park),
    .busy           (fft_busy),
    .done           (fft_done),
    .exponent       (fft_exponent),
    .tone_rd_en     (tone_rd_en),
    .tone_rd_addr   (tone_rd_addr),
    .tone_rd_data   (tone_rd_data),
    .park_wr_en     (park_wr_en),
    .park_wr_addr   (park_wr_addr),
    .park_wr_data   (park_wr_data)
  );

  // parked spectrum and first symbol of a pair
  logic        chan_mem_wr_en;
  logic [8:0]  chan_mem_wr_addr;
  logic [31:0] chan_mem_wr_data;
  logic        chan_mem_rd_en;
  logic [8:0]  chan_mem_rd_addr;
  logic [31:0] chan_mem_rd_data;
  logic        search_chan_rd_en;
  logic [8:0]  search_chan_rd_addr;
  logic        est_chan_rd_en;
  logic [8:0]  est_chan_rd_addr;
  logic        est_chan_wr_en;
  logic [8:0]  est_chan_wr_addr;
  logic [31:0] est_chan_wr_data;
  logic        chan_mem_search_owns;

  always_ff @(posedge core_clk_root) begin
    if (!core_rst_sync_n) begin
      chan_mem_wr_en   <= 1'b0;
      chan_mem_wr_addr <= '0;
      chan_mem_wr_data <= '0;
      chan_mem_rd_en   <= 1'b0;
      chan_mem_rd_addr <= '0;
    end else begin
      chan_mem_wr_en   <= park_wr_en || est_chan_wr_en;
      chan_mem_wr_addr <= park_wr_en ? park_wr_addr : est_chan_wr_addr;
      chan_mem_wr_data <= park_wr_en ? park_wr_data : est_chan_wr_data;
      chan_mem_rd_en   <= chan_mem_search_owns ? search_chan_rd_en : est_chan_rd_en;
      chan_mem_rd_addr <= chan_mem_search_owns ? search_chan_rd_addr : est_chan_rd_addr;
    end
  end

  sram_512x32 u_chan_mem (
    .clk      (core_clk_root),
    .scan_mode(scan_mode),
    .p0_en    (chan_mem_wr_en),
    .p0_we    (chan_mem_wr_en),
    .p0_mask  (4'hf),
    .p0_addr  (chan_mem_wr_addr),
    .p0_wdata (chan_mem_wr_data),
    .p0_rdata (),
    .p1_en    (chan_mem_rd_en),
    .p1_addr  (chan_mem_rd_addr),
    .p1_rdata (chan_mem_rd_data)
  );

  // cell search
  logic        search_start;
  logic        search_busy;
  logic        search_done;
  logic [6:0]  search_preamble;
  logic [1:0]  search_segment;
  logic [2:0]  search_offset;
  logic [31:0] search_metric;
  logic [12:0] search_cycles;
  logic        pre_wr_en;
  logic [9:0]  pre_wr_addr;
  logic [31:0] pre_wr_data;
  logic        pre_wr_ready;

  cell_search #(.LANES(LANES)) u_cell_search (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sync_n),
    .scan_mode      (scan_mode),
    .start          (search_start),
    .busy           (search_busy),
    .done           (search_done),
    .chan_rd_en     (search_chan_rd_en),
    .chan_rd_addr   (search_chan_rd_addr),
    .chan_rd_data   (chan_mem_rd_data),
    .table_wr_en    (pre_wr_en),
    .table_wr_addr  (pre_wr_addr),
    .table_wr_data  (pre_wr_data),
    .table_wr_ready (pre_wr_ready),
    .best_preamble  (search_preamble),
    .best_segment   (search_segment),
    .best_offset    (search_offset),
    .best_metric    (search_metric),
    .cycles         (search_cycles)
  );

  // channel estimation and equalization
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
  logic        soft_valid;
  logic        soft_ready;
  logic [15:0] soft_data;
  logic        soft_qam16;
  logic        soft_slot_end;

  chan_est u_chan_est (
    .clk              (core_clk_root),
    .rst_n            (core_rst_sync_n),
    .pair_start       (pair_start),
    .cell_id          (pair_cell_id),
    .segment          (pair_segment),
    .offset           (pair_offset),
    .exponent_a       (pair_exponent_a),
    .exponent_b       (pair_exponent_b),
    .symbol_index     (pair_symbol_index),
    .slot_req_valid   (slot_req_valid),
    .slot_req_ready   (slot_req_ready),
    .slot_req_subchannel(slot_req_subchannel),
    .slot_req_qam16   (slot_req_qam16),
    .slot_req_keep    (slot_req_keep),
    .slot_req_from_kept(slot_req_from_kept),
    .busy             (est_busy),
    .chan_rd_en       (est_chan_rd_en),
    .chan_rd_addr     (est_chan_rd_addr),
    .chan_rd_data     (chan_mem_rd_data),
    .chan_wr_en       (est_chan_wr_en),
    .chan_wr_addr     (est_chan_wr_addr),
    .chan_wr_data     (est_chan_wr_data),
    .tone_rd_en       (tone_rd_en),
    .tone_rd_addr     (tone_rd_addr),
    .tone_rd_data     (tone_rd_data),
    .soft_valid       (soft_valid),
    .soft_ready       (soft_ready),
    .soft_data        (soft_data),
    .soft_qam16       (soft_qam16),
    .soft_slot_end    (soft_slot_end)
  );

  // deinterleaving and decoding
  logic        block_start;
  logic        block_ready;
  logic [11:0] block_coded_bits;
  logic        block_qam16;
  logic [2:0]  block_repetition;
  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        byte_block_last;
  logic        decoder_busy;
  logic        dint_valid;
  logic        dint_ready;
  logic [7:0]  dint_soft;
  logic        dint_block_start;
  logic        dint_block_end;
  logic [11:0] dint_coded_bits;

  deinterleaver u_deinterleaver (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sync_n),
    .scan_mode      (scan_mode),
    .block_start    (block_start),
    .block_ready    (block_ready),
    .coded_bits     (block_coded_bits),
    .qam16          (block_qam16),
    .repetition     (block_repetition),
    .soft_valid     (soft_valid),
    .soft_ready     (soft_ready),
    .soft_data      (soft_data),
    .soft_qam16     (soft_qam16),
    .out_valid      (dint_valid),
    .out_ready      (dint_ready),
    .out_soft       (dint_soft),
    .out_block_start(dint_block_start),
    .out_block_end  (dint_block_end),
    .out_coded_bits (dint_coded_bits)
  );

  viterbi u_viterbi (
    .clk            (core_clk_root),
    .rst_n          (core_rst_sync_n),
    .scan_mode      (scan_mode),
    .in_valid       (dint_valid),
    .in_ready       (dint_ready),
    .in_soft        (dint_soft),
    .in_block_start (dint_block_start),
    .in_block_end   (dint_block_end),
    .in_coded_bits  (dint_coded_bits),
    .busy           (decoder_busy),
    .out_valid      (byte_valid),
    .out_ready      (byte_ready),
    .out_byte       (byte_data),
    .out_block_last (byte_block_last)
  );

  // stream to the mac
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
  logic [31:0] cell_word;
  logic [31:0] timing_word;
  logic [15:0] frame_count;

  stream_out u_stream_out (
    .clk              (core_clk_root),
    .rst_n            (core_rst_sync_n),
    .header_valid     (header_valid),
    .header_ready     (header_ready),
    .header_word0     (cell_word),
    .header_word1     (timing_word),
    .frame_number     (frame_count),
    .header_waiting   (header_waiting),
    .block_push       (block_push),
    .block_opens      (block_opens),
    .block_closes     (block_closes),
    .packet_kind      (packet_kind),
    .packet_index     (packet_index),
    .packet_drop      (packet_drop),
    .idle             (stream_idle),
    .byte_valid       (byte_valid),
    .byte_ready       (byte_ready),
    .byte_data        (byte_data),
    .byte_block_last  (byte_block_last),
    .dl_tdata         (dl_tdata),
    .dl_tkeep         (dl_tkeep),
    .dl_tlast         (dl_tlast),
    .dl_tuser         (dl_tuser),
    .dl_tvalid        (dl_tvalid),
    .dl_tready        (dl_tready)
  );

  // registers on cfg_clk
  logic        acquire_enable;
  logic [31:0] setup_threshold;
  logic        rearm_toggle;
  logic [3:0]  error_flags;
  logic [3:0]  irq_enable;
  logic [3:0]  desc_rd_index;
  logic [31:0] desc_rd_data;
  logic [15:0] desc_ready;
  logic        desc_committed;
  logic [31:0] status_word;
  logic [15:0] skipped_count;
  logic [3:0]  error_events;

  cfg_regs u_cfg_regs (
    .clk              (cfg_clk_root),
    .rst_n            (cfg_rst_sync_n),
    .core_in_reset    (core_in_reset),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_bresp        (cfg_bresp),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_araddr       (cfg_araddr),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .acquire_enable   (acquire_enable),
    .threshold        (setup_threshold),
    .rearm_toggle     (rearm_toggle),
    .error_flags      (error_flags),
    .irq_enable       (irq_enable),
    .pre_wr_en        (pre_wr_en),
    .pre_wr_addr      (pre_wr_addr),
    .pre_wr_data      (pre_wr_data),
    .pre_wr_ready     (pre_wr_ready),
    .desc_rd_index    (desc_rd_index),
    .desc_rd_data     (desc_rd_data),
    .desc_ready       (desc_ready),
    .desc_committed   (desc_committed),
    .status_word      (status_word),
    .cell_word        (cell_word),
    .timing_word      (timing_word),
    .search_cycles    (search_cycles),
    .skipped_count    (skipped_count),
    .frame_count      (frame_count),
    .error_events     (error_events)
  );

  // acquisition and symbol scheduling
  frame_ctrl u_frame_ctrl (
    .clk              (core_clk_root),
    .rst_n            (core_rst_sync_n),
    .cfg_in_reset     (cfg_in_reset),
    .acquire_enable   (acquire_enable),
    .threshold        (setup_threshold),
    .rearm_toggle     (rearm_toggle),
    .error_flags      (error_flags),
    .irq_enable       (irq_enable),
    .detect_enable    (detect_enable),
    .detect_threshold (detect_threshold),
    .ring_rearm       (ring_rearm),
    .fifo_restart     (fifo_restart),
    .fifo_overflow    (fifo_overflow),
    .ring_wr_index    (ring_wr_index),
    .detect_hit       (detect_hit),
    .timing_close     (timing_close),
    .timing_index     (timing_index),
    .timing_phase_step(timing_phase_step),
    .strobe_enable    (strobe_enable),
    .load_start       (load_start),
    .load_first_index (load_first_index),
    .load_busy        (load_busy),
    .load_overrun     (load_overrun),
    .fft_park         (fft_park),
    .fft_done         (fft_done),
    .fft_exponent     (fft_exponent),
    .chan_mem_search_owns(chan_mem_search_owns),
    .search_start     (search_start),
    .search_done      (search_done),
    .search_preamble  (search_preamble),
    .search_segment   (search_segment),
    .search_offset    (search_offset),
    .pair_start       (pair_start),
    .pair_cell_id     (pair_cell_id),
    .pair_segment     (pair_segment),
    .pair_offset      (pair_offset),
    .pair_exponent_a  (pair_exponent_a),
    .pair_exponent_b  (pair_exponent_b),
    .pair_symbol_index(pair_symbol_index),
    .slot_req_valid   (slot_req_valid),
    .slot_req_ready   (slot_req_ready),
    .slot_req_subchannel(slot_req_subchannel),
    .slot_req_qam16   (slot_req_qam16),
    .slot_req_keep    (slot_req_keep),
    .slot_req_from_kept(slot_req_from_kept),
    .est_busy         (est_busy),
    .block_start      (block_start),
    .block_ready      (block_ready),
    .block_coded_bits (block_coded_bits),
    .block_qam16      (block_qam16),
    .block_repetition (block_repetition),
    .decoder_busy     (decoder_busy),
    .byte_valid       (byte_valid),
    .byte_ready       (byte_ready),
    .byte_data        (byte_data),
    .byte_block_last  (byte_block_last),
    .desc_rd_index    (desc_rd_index),
    .desc_rd_data     (desc_rd_data),
    .desc_ready       (desc_ready),
    .desc_committed   (desc_committed),
    .header_valid     (header_valid),
    .header_ready     (header_ready),
    .header_waiting   (header_waiting),
    .block_push       (block_push),
    .block_opens      (block_opens),
    .block_closes     (block_closes),
    .packet_kind      (packet_kind),
    .packet_index     (packet_index),
    .packet_drop      (packet_drop),
    .stream_idle      (stream_idle),
    .status_word      (status_word),
    .cell_word        (cell_word),
    .timing_word      (timing_word),
    .skipped_count    (skipped_count),
    .frame_count      (frame_count),
    .error_events     (error_events),
    .stat_acquired    (stat_acquired),
    .stat_cell_valid  (stat_cell_valid),
    .stat_error       (stat_error),
    .stat_irq         (stat_irq)
  );

  // frame strobe transport to the east edge
  logic strobe_transport;

  always_ff @(posedge core_clk_root) begin
    if (!core_rst_sync_n) begin
      strobe_transport <= 1'b0;
      ul_strobe        <= 1'b0;
    end else begin
      strobe_transport <= timing_strobe && strobe_enable;
      ul_strobe        <= strobe_transport;
    end
  end

  // scan ports stand until stitching
  assign scan_out = 8'h00;

endmodule
