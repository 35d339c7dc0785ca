`timescale 1ns/1ps

module jaipur_rx_tb;

  localparam int SAMPLE_WORDS = 80000;
  localparam int FILE_WORDS = 8192;
  localparam logic [24:0] NO_SAMPLE = 25'h1000000;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rx_fclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;

  // sample port
  logic [5:0] rx_data = '0;
  logic rx_frame = 1'b0;

  // axi4-lite
  logic [15:0] cfg_awaddr = '0;
  logic cfg_awvalid = 1'b0;
  logic cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_wvalid = 1'b0;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready = 1'b0;
  logic [15:0] cfg_araddr = '0;
  logic cfg_arvalid = 1'b0;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready = 1'b0;

  // axi4-stream
  logic [31:0] dl_tdata;
  logic [3:0] dl_tkeep;
  logic dl_tlast;
  logic dl_tuser;
  logic dl_tvalid;
  logic dl_tready = 1'b0;

  // status
  logic stat_acquired;
  logic stat_cell_valid;
  logic [3:0] stat_error;
  logic stat_irq;
  logic ul_strobe;
  logic [7:0] scan_out;

  jaipur_rx dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .rx_rst_n        (rx_rst_n),
    .rx_fclk         (rx_fclk),
    .rx_data         (rx_data),
    .rx_frame        (rx_frame),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_bresp       (cfg_bresp),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_araddr      (cfg_araddr),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .dl_tdata        (dl_tdata),
    .dl_tkeep        (dl_tkeep),
    .dl_tlast        (dl_tlast),
    .dl_tuser        (dl_tuser),
    .dl_tvalid       (dl_tvalid),
    .dl_tready       (dl_tready),
    .stat_acquired   (stat_acquired),
    .stat_cell_valid (stat_cell_valid),
    .stat_error      (stat_error),
    .stat_irq        (stat_irq),
    .ul_strobe       (ul_strobe),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // verdict
  int errors = 0;
  string test_name = "workload";
  string step = "reset";

  function automatic void fail(input string text);
    $display("ERROR %0d ns %s: %s", $time, step, text);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // core and cfg clocks from one process
  real core_period = 13.3333;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 13.3333;
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // reset tracking
  bit checks_on = 1'b0;
  int core_reset_edges = 0;
  int core_run_edges = 0;
  int cfg_reset_edges = 0;
  int cfg_reset_core_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_run_edges <= 0;
    end
    else begin
      core_reset_edges <= 0;
      core_run_edges <= core_run_edges + 1;
    end
    if (!cfg_rst_n)
      cfg_reset_core_edges <= cfg_reset_core_edges + 1;
    else
      cfg_reset_core_edges <= 0;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      cfg_reset_edges <= cfg_reset_edges + 1;
    else
      cfg_reset_edges <= 0;
  end

  // bench inputs change at core_clk falling edges, so that no flop of either domain samples them on the edge
  // at which they change
  task automatic core_reset_start();
    @(negedge core_clk);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_start();
    @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b0;
  endtask

  task automatic cfg_reset_end();
    @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
  endtask

  // rx_rst_n asserts between edges and releases just after a rising edge
  task automatic rx_reset_start();
    #(3.1);
    rx_rst_n = 1'b0;
  endtask

  task automatic rx_reset_end();
    @(posedge rx_fclk);
    #(1.0);
    rx_rst_n = 1'b1;
  endtask

  `include "tb/axi_lite_master.svh"

  // register map
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] THRESHOLD = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] ERROR = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] CELL = 16'h0014;
  localparam logic [15:0] TIMING = 16'h0018;
  localparam logic [15:0] SEARCH_CYCLES = 16'h001C;
  localparam logic [15:0] SKIPPED = 16'h0020;
  localparam logic [15:0] FRAMES = 16'h0024;
  localparam logic [15:0] COMMIT = 16'h0028;
  localparam logic [15:0] DESC = 16'h0100;
  localparam logic [15:0] PRE = 16'h1000;

  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_114E;

  localparam int ERROR_OVERRUN = 0;
  localparam int ERROR_SEARCH_LATE = 1;
  localparam int ERROR_RESTART = 2;
  localparam int ERROR_FCH = 3;

  function automatic bit core_side(input logic [15:0] address);
    return address == STATUS || (address >= CELL && address <= FRAMES) || address >= PRE;
  endfunction

  // sample source
  logic [24:0] samples [0:SAMPLE_WORDS-1];
  int sample_count = 0;
  int sample_next = 0;
  bit sample_playing = 1'b0;
  bit sample_clock_on = 1'b1;
  bit sample_slip = 1'b0;
  int beat = 0;
  int words_driven = 0;
  event word_started;
  logic [23:0] beat_word = '0;
  longint word_cycle [SAMPLE_WORDS];
  real rx_period = 22.3230;
  real rx_high = 10.4918;

  task automatic drive_beat();
    if (beat == 0 && sample_slip) begin
      sample_slip = 1'b0;
      rx_data = '0;
      rx_frame = 1'b0;
      return;
    end
    if (beat == 0) begin
      if (core_rst_n && rx_rst_n)
        words_driven++;
      -> word_started;
      if (sample_playing && sample_next < sample_count) begin
        beat_word = samples[sample_next][23:0];
        word_cycle[sample_next] = core_cycle;
        sample_next++;
      end
      else begin
        beat_word = '0;
        sample_playing = 1'b0;
      end
    end
    rx_frame = beat == 0;
    rx_data = beat_word[23 - 6 * beat -: 6];
    beat = (beat + 1) % 4;
  endtask

  // data changes halfway between edges, so every edge sees the middle of its beat
  initial begin
    #(3.7);
    forever begin
      if (!sample_clock_on) begin
        rx_fclk = 1'b0;
        wait (sample_clock_on);
        #(rx_period / 2.0);
      end
      rx_fclk = 1'b1;
      #(rx_high / 2.0);
      drive_beat();
      #(rx_high / 2.0);
      rx_fclk = 1'b0;
      #((rx_period - rx_high) / 2.0);
      drive_beat();
      #((rx_period - rx_high) / 2.0);
    end
  end

  task automatic play_from(input int first);
    sample_next = first;
    sample_playing = 1'b1;
  endtask

  task automatic stop_playing();
    sample_playing = 1'b0;
  endtask

  // case files
  logic [31:0] file_words [0:FILE_WORDS-1];
  logic [143:0] preamble_bits [0:113];

  typedef struct packed {
    int preamble;
    int cell_id;
    int segment;
    int mu;
    int epsilon;
    int cp_start;
    int pairs;
    int packet_first;
    int packet_count;
    int descriptor_first;
    int descriptor_count;
  } frame_t;

  frame_t frames [$];
  bit frame_truncate [$];
  bit frame_closed [$];
  int frame_number_seen [$];
  logic [31:0] frame_timing_seen [$];

  int packet_kind [$];
  int packet_index [$];
  int packet_length [$];
  int packet_offset [$];
  bit packet_skip [$];
  byte unsigned packet_bytes [$];
  logic [19:0] descriptor_words [$];

  string case_name = "";
  string case_folder = "tests/cases/";

  task automatic load_case(input string name);
    int position;
    int frame_total;
    frame_t frame;
    int burst;

    case_name = name;
    for (int i = 0; i < SAMPLE_WORDS; i++)
      samples[i] = NO_SAMPLE;
    $readmemh({case_folder, name, "/input.hex"}, samples);
    sample_count = 0;
    while (sample_count < SAMPLE_WORDS && samples[sample_count] != NO_SAMPLE)
      sample_count++;
    if (sample_count < 1000)
      fail($sformatf("case %s has %0d samples", name, sample_count));

    for (int i = 0; i < FILE_WORDS; i++)
      file_words[i] = '0;
    $readmemh({case_folder, name, "/descriptors.hex"}, file_words);
    position = 1;
    frame_total = file_words[0];
    for (int f = 0; f < frame_total; f++) begin
      frame.descriptor_first = descriptor_words.size();
      frame.descriptor_count = file_words[position];
      position++;
      for (int d = 0; d < frame.descriptor_count; d++) begin
        descriptor_words.push_back(file_words[position][19:0]);
        position++;
      end
      frames.push_back(frame);
    end

    for (int i = 0; i < FILE_WORDS; i++)
      file_words[i] = '0;
    $readmemh({case_folder, name, "/expected.hex"}, file_words);
    if (file_words[0] != frame_total)
      fail($sformatf("case %s: expected.hex and descriptors.hex disagree on frames", name));
    position = 1;
    for (int f = frames.size() - frame_total; f < frames.size(); f++) begin
      frame = frames[f];
      frame.preamble = file_words[position];
      frame.cell_id = file_words[position + 1];
      frame.segment = file_words[position + 2];
      frame.mu = file_words[position + 3];
      frame.epsilon = file_words[position + 4];
      frame.cp_start = file_words[position + 5];
      frame.pairs = file_words[position + 6];
      frame.packet_count = file_words[position + 7];
      frame.packet_first = packet_kind.size();
      position += 8;
      burst = 0;
      for (int p = 0; p < frame.packet_count; p++) begin
        packet_kind.push_back(file_words[position] + 1);
        packet_index.push_back(file_words[position] == 2 ? burst : 0);
        if (file_words[position] == 2)
          burst++;
        packet_length.push_back(file_words[position + 1]);
        packet_offset.push_back(packet_bytes.size());
        packet_skip.push_back(1'b0);
        for (int b = 0; b < file_words[position + 1]; b++)
          packet_bytes.push_back(file_words[position + 2 + b / 4][8 * (b % 4) +: 8]);
        position += 2 + (file_words[position + 1] + 3) / 4;
      end
      if (burst != frame.descriptor_count)
        fail($sformatf("case %s frame %0d: %0d bursts against %0d descriptors", name, f, burst, frame.descriptor_count));
      frames[f] = frame;
      frame_truncate.push_back(1'b0);
      frame_closed.push_back(1'b0);
      frame_number_seen.push_back(0);
      frame_timing_seen.push_back('0);
    end
    $display("case %s: %0d samples, %0d frames", name, sample_count, frame_total);
  endtask

  // preamble table by segment and pair
  bit table_loaded = 1'b0;
  logic [31:0] table_word [1024];

  task automatic load_table();
    logic [31:0] word_low;
    logic [31:0] word_high;
    int preamble;
    bit sign;

    step = "preamble table";
    $readmemh("tests/cases/preamble_table.hex", preamble_bits);
    for (int segment = 0; segment < 3; segment++) begin
      for (int pair = 0; pair < 142; pair++) begin
        word_low = '0;
        word_high = '0;
        for (int slot = 0; slot < 38; slot++) begin
          preamble = 38 * segment + slot;
          sign = preamble_bits[preamble][pair] ^ preamble_bits[preamble][pair + 1];
          if (slot < 19)
            word_low[slot] = sign;
          else
            word_high[slot - 19] = sign;
        end
        if (pair < 38)
          word_low[25:19] = 7'(38 * segment + pair);
        table_write(142 * segment + pair, word_low);
        table_write(512 + 142 * segment + pair, word_high);
      end
    end
    table_loaded = 1'b1;
  endtask

  task automatic table_write(input int address, input logic [31:0] word);
    table_word[address] = word;
    cfg_write(PRE + 16'(4 * address), word);
  endtask

  // stream sink
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;
  int stall_left = 0;

  always @(posedge core_clk) begin
    if (ready_hold_low) begin
      dl_tready <= 1'b0;
    end
    else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      dl_tready <= 1'b0;
    end
    else if (ready_percent >= 100) begin
      dl_tready <= 1'b1;
    end
    else begin
      dl_tready <= $urandom_range(99) < ready_percent;
      if ($urandom_range(999) == 0)
        stall_left <= $urandom_range(400, 50);
    end
  end

  // stream checker
  logic [31:0] packet_tag = '0;
  byte unsigned received [$];
  int packet_beats = 0;
  bit stream_waiting = 1'b0;
  logic [37:0] stream_offered = '0;
  int frame_active = -1;
  int frame_next = 0;
  int packet_next = 0;
  int last_frame_number = 0;
  int headers_seen = 0;
  int open_kind = -1;
  int open_index = 0;
  int dlmap_frames [$];
  int packets_cut = 0;
  longint dlmap_cycle = 0;

  function automatic int signed_field(input logic [31:0] value, input int width);
    return value[width - 1] ? int'(value) - (1 << width) : int'(value);
  endfunction

  function automatic void close_frame(input int frame);
    int last;

    last = frames[frame].packet_first + frames[frame].packet_count;
    for (int p = packet_next; p < last; p++) begin
      if (!packet_skip[p] && !frame_truncate[frame])
        fail($sformatf("frame %0d (%s) ended without its %s packet %0d", frame, case_name, kind_name(packet_kind[p]), p - frames[frame].packet_first));
    end
    frame_closed[frame] = 1'b1;
    frame_active = -1;
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "header";
      1: return "FCH";
      2: return "DL-MAP";
      default: return "burst";
    endcase
  endfunction

  function automatic void advance_skipped();
    int last;

    last = frames[frame_active].packet_first + frames[frame_active].packet_count;
    while (packet_next < last && packet_skip[packet_next])
      packet_next++;
    if (packet_next == last)
      close_frame(frame_active);
  endfunction

  // packet the frame will not send
  function automatic void drop_expected(input int packet);
    packet_skip[packet] = 1'b1;
    if (frame_active >= 0 && packet_next == packet)
      advance_skipped();
  endfunction

  // set while a header that waited at the port through its frame's drop may leave after detection restarted
  bit header_after_drop = 1'b0;

  function automatic void check_header(input int number, input bit error_mark);
    frame_t frame;
    logic [31:0] cell_word;
    logic [31:0] timing_word;
    real epsilon;

    if (frame_active >= 0)
      close_frame(frame_active);
    if (frame_next >= frames.size()) begin
      fail($sformatf("header of frame number %0d with no frame left to receive", number));
      return;
    end
    frame = frames[frame_next];
    frame_active = frame_next;
    frame_next++;
    packet_next = frame.packet_first;
    headers_seen++;
    frame_number_seen[frame_active] = number;
    if (number != last_frame_number + 1)
      fail($sformatf("header frame number %0d after %0d", number, last_frame_number));
    last_frame_number = number;
    if (error_mark || received.size() != 8) begin
      fail($sformatf("header of %0d bytes, error mark %0d", received.size(), error_mark));
      frame_truncate[frame_active] = 1'b1;
      close_frame(frame_active);
      return;
    end
    cell_word = {received[3], received[2], received[1], received[0]};
    timing_word = {received[7], received[6], received[5], received[4]};
    frame_timing_seen[frame_active] = timing_word;
    if (cell_word[6:0] != frame.preamble || cell_word[13:8] != frame.cell_id || cell_word[17:16] != frame.segment
        || signed_field(32'(cell_word[22:20]), 3) != frame.mu || cell_word[31:23] != 0 || cell_word[19:18] != 0
        || cell_word[15:14] != 0 || cell_word[7] != 0)
      fail($sformatf("%s frame %0d header cell word %08h, expected preamble %0d cell %0d segment %0d offset %0d", case_name,
                     frame_active, cell_word, frame.preamble, frame.cell_id, frame.segment, frame.mu));
    if (timing_word[31:26] != 0)
      fail($sformatf("header timing word %08h has bits above 25", timing_word));
    // within three phase step units, the accuracy the front end states
    epsilon = phase_step_tones(timing_word[15:0]);
    if (epsilon - frame.epsilon / 65536.0 > 3.0 / 128.0 || frame.epsilon / 65536.0 - epsilon > 3.0 / 128.0)
      fail($sformatf("%s frame %0d fractional offset %0.3f against %0.3f", case_name, frame_active, epsilon, frame.epsilon / 65536.0));
    if ((!stat_acquired || !stat_cell_valid) && !header_after_drop)
      fail($sformatf("header sent with stat_acquired %0d and stat_cell_valid %0d", stat_acquired, stat_cell_valid));
    $display("frame %0d (%s): preamble %0d cell %0d segment %0d offset %0d epsilon %0.3f index %0d", number, case_name,
             cell_word[6:0], cell_word[13:8], cell_word[17:16], signed_field(32'(cell_word[22:20]), 3), epsilon, timing_word[25:16]);
  endfunction

  function automatic void check_packet(input int kind, input int index, input int number, input bit error_mark);
    int expected;
    int length;

    if (frame_active < 0) begin
      fail($sformatf("%s packet %0d of frame number %0d outside a frame", kind_name(kind), index, number));
      return;
    end
    if (number != frame_number_seen[frame_active])
      fail($sformatf("%s packet tagged frame %0d inside frame %0d", kind_name(kind), number, frame_number_seen[frame_active]));
    advance_skipped();
    if (frame_active < 0) begin
      fail($sformatf("%s packet %0d beyond the frame's packets", kind_name(kind), index));
      return;
    end
    expected = packet_next;
    if (packet_kind[expected] != kind || packet_index[expected] != index) begin
      fail($sformatf("%s frame %0d: %s packet %0d where %s packet %0d was due", case_name, frame_active, kind_name(kind), index,
                     kind_name(packet_kind[expected]), packet_index[expected]));
      frame_truncate[frame_active] = 1'b1;
      close_frame(frame_active);
      return;
    end
    length = packet_length[expected];
    if (error_mark) begin
      if (!frame_truncate[frame_active])
        fail($sformatf("%s packet %0d ended with the error mark", kind_name(kind), index));
      if (received.size() > length)
        fail($sformatf("%s packet %0d cut short with %0d bytes, more than %0d", kind_name(kind), index, received.size(), length));
    end
    else if (received.size() != length) begin
      fail($sformatf("%s frame %0d %s packet %0d has %0d bytes, expected %0d", case_name, frame_active, kind_name(kind), index,
                     received.size(), length));
    end
    for (int b = 0; b < received.size() && b < length; b++) begin
      if (received[b] != packet_bytes[packet_offset[expected] + b]) begin
        fail($sformatf("%s frame %0d %s packet %0d byte %0d is %02h, expected %02h", case_name, frame_active, kind_name(kind), index,
                       b, received[b], packet_bytes[packet_offset[expected] + b]));
        break;
      end
    end
    packet_next++;
    if (kind == 2 && !error_mark) begin
      dlmap_frames.push_back(frame_active);
      dlmap_cycle = core_cycle;
    end
    if (error_mark)
      close_frame(frame_active);
    else
      advance_skipped();
  endfunction

  function automatic void packet_done(input bit error_mark);
    int kind;
    int index;
    int number;

    kind = packet_tag[1:0];
    index = packet_tag[7:4];
    number = packet_tag[31:16];
    if (packet_tag[15:8] != 0 || packet_tag[3:2] != 0)
      fail($sformatf("tag word %08h has bits set outside its fields", packet_tag));
    if (kind != 3 && index != 0)
      fail($sformatf("%s tag word %08h carries a descriptor index", kind_name(kind), packet_tag));
    if (kind == 0)
      check_header(number, error_mark);
    else
      check_packet(kind, index, number, error_mark);
    if (error_mark)
      packets_cut++;
    open_kind = -1;
  endfunction

  always @(posedge core_clk) begin
    if (!checks_on || !core_rst_n) begin
      if (packet_beats > 0 && frame_active >= 0 && checks_on) begin
        if (!frame_truncate[frame_active])
          fail("core reset cut a packet in a frame that should be complete");
        close_frame(frame_active);
      end
      else if (frame_active >= 0 && checks_on) begin
        close_frame(frame_active);
      end
      packet_beats = 0;
      received.delete();
      stream_waiting = 1'b0;
      open_kind = -1;
      last_frame_number = 0;
    end
    else begin
      if (stream_waiting && (!dl_tvalid || stream_offered != {dl_tdata, dl_tkeep, dl_tlast, dl_tuser}))
        fail("stream beat changed or withdrawn before dl_tready");
      if (dl_tvalid && dl_tuser && !dl_tlast)
        fail("dl_tuser without dl_tlast");
      if (dl_tvalid && !dl_tlast && dl_tkeep != 4'b1111)
        fail($sformatf("dl_tkeep %04b on a beat that is not last", dl_tkeep));
      if (dl_tvalid && dl_tlast && !(dl_tkeep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
        fail($sformatf("dl_tkeep %04b on a last beat", dl_tkeep));
      stream_waiting = dl_tvalid && !dl_tready;
      stream_offered = {dl_tdata, dl_tkeep, dl_tlast, dl_tuser};
      if (dl_tvalid && dl_tready) begin
        if (packet_beats == 0) begin
          packet_tag = dl_tdata;
          open_kind = dl_tdata[1:0];
          open_index = dl_tdata[7:4];
          if (dl_tkeep != 4'b1111)
            fail("tag word without all four bytes");
        end
        else begin
          for (int lane = 0; lane < 4; lane++)
            if (dl_tkeep[lane])
              received.push_back(dl_tdata[8 * lane +: 8]);
        end
        packet_beats++;
        if (dl_tlast) begin
          packet_done(dl_tuser);
          packet_beats = 0;
          received.delete();
        end
      end
    end
  end

  // status outputs
  logic [3:0] error_allowed = '0;
  logic [3:0] irq_enable_written = '0;
  int irq_mismatch = 0;
  int strobes = 0;
  int strobe_extra_allowed = 0;
  longint strobe_cycle = -1000;
  longint acquired_rise_cycle = -1000;
  bit strobe_previous = 1'b0;
  bit acquired_previous = 1'b0;

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (core_reset_edges >= 4) begin
        if (dl_tvalid || stat_acquired || stat_cell_valid || stat_error != 0 || stat_irq || ul_strobe)
          fail($sformatf("core in reset with dl_tvalid %0d stat_acquired %0d stat_cell_valid %0d stat_error %04b stat_irq %0d ul_strobe %0d",
                         dl_tvalid, stat_acquired, stat_cell_valid, stat_error, stat_irq, ul_strobe));
      end
      if (cfg_reset_core_edges >= 12 && (stat_error != 0 || stat_irq))
        fail($sformatf("cfg in reset with stat_error %04b stat_irq %0d", stat_error, stat_irq));
      if ((stat_error & ~error_allowed) != 0)
        fail($sformatf("stat_error %04b where only %04b may be set", stat_error, error_allowed));
      if (stat_irq != ((stat_error & irq_enable_written) != 0))
        irq_mismatch++;
      else
        irq_mismatch = 0;
      if (irq_mismatch == 4)
        fail($sformatf("stat_irq %0d with stat_error %04b and IRQ_ENABLE %04b", stat_irq, stat_error, irq_enable_written));
      if (ul_strobe && strobe_previous)
        fail("ul_strobe high for two cycles");
      if (ul_strobe && !strobe_previous) begin
        if (stat_acquired)
          fail("ul_strobe while stat_acquired is high");
        strobes++;
        strobe_cycle = core_cycle;
        check_strobe_time();
        if (strobes > headers_seen + 1 + strobe_extra_allowed)
          fail($sformatf("strobe %0d after %0d headers", strobes, headers_seen));
      end
      if (stat_acquired && !acquired_previous)
        acquired_rise_cycle = core_cycle;
      if (core_cycle == strobe_cycle + 25 && acquired_rise_cycle < strobe_cycle)
        fail("stat_acquired did not rise after ul_strobe");
      if (core_cycle == acquired_rise_cycle + 2 && stat_cell_valid)
        fail("stat_cell_valid still high for the previous frame after stat_acquired rose");
      if (stat_acquired && !acquired_previous && (core_cycle - strobe_cycle < 20 || core_cycle - strobe_cycle > 24))
        fail($sformatf("stat_acquired rose %0d cycles after the last ul_strobe", core_cycle - strobe_cycle));
      strobe_previous = ul_strobe;
      acquired_previous = stat_acquired;
    end
  end

  // closing sample 68 after the preamble's last, which may lie up to 7 samples late in the channels of the cases
  function automatic void check_strobe_time();
    int word;
    longint lag;

    if (frame_next >= frames.size())
      return;
    word = frames[frame_next].cp_start + 4 * (575 + 68) + 25;
    if (word >= sample_next)
      return;
    lag = strobe_cycle - word_cycle[word];
    if (lag < 10 || lag > 135)
      fail($sformatf("ul_strobe %0d cycles after the input word of the expected closing sample", lag));
  endfunction

  // cfg side reset rules
  always @(posedge cfg_clk) begin
    if (checks_on) begin
      if (cfg_reset_edges >= 3 && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
        fail("AXI4-Lite slave active in cfg reset");
      if (core_reset_edges >= 4 && cfg_arvalid && cfg_arready && core_side(cfg_araddr))
        fail($sformatf("read of core-side 0x%04h accepted in core reset", cfg_araddr));
      if (core_reset_edges >= 4 && cfg_awvalid && cfg_awready && cfg_awaddr >= PRE)
        fail($sformatf("table write 0x%04h accepted in core reset", cfg_awaddr));
    end
  end

  // the cases turn the spectrum by -epsilon tones, so the phase step is -128 epsilon
  function automatic real phase_step_tones(input logic [15:0] phase_step);
    return -$signed(phase_step) / 128.0;
  endfunction

  // firmware
  int firmware_mode = 0;
  bit firmware_commit = 1'b1;
  logic [19:0] extra_descriptor [int];
  int skipped_expected = 0;
  int descriptors_written = 0;

  task automatic write_descriptor(input int frame, input int slot);
    logic [31:0] word;

    word = {8'(frame_number_seen[frame]), 3'b000, 1'b1, descriptor_words[frames[frame].descriptor_first + slot]};
    cfg_write(DESC + 16'(4 * slot), word);
    descriptors_written++;
  endtask

  task automatic write_commit(input int frame);
    cfg_write(COMMIT, {23'b0, 1'b1, 8'(frame_number_seen[frame])});
  endtask

  // every descriptor of the next frame, written in the noise ahead of its preamble
  task automatic write_ahead(input int frame);
    step = "descriptors ahead of the frame";
    firmware_mode = 1;
    for (int slot = 0; slot < frames[frame].descriptor_count; slot++)
      cfg_write(DESC + 16'(4 * slot), {8'(last_frame_number + 1), 4'b0001, descriptor_words[frames[frame].descriptor_first + slot]});
    if (sample_next >= frames[frame].cp_start)
      fail("descriptors written after the preamble began");
  endtask

  // descriptors and COMMIT for the frame whose header comes next
  task automatic commit_ahead(input int frame);
    logic [7:0] number;

    number = 8'(last_frame_number + 1);
    for (int slot = 0; slot < frames[frame].descriptor_count; slot++)
      cfg_write(DESC + 16'(4 * slot), {number, 3'b000, 1'b1, descriptor_words[frames[frame].descriptor_first + slot]});
    cfg_write(COMMIT, {23'b0, 1'b1, number});
  endtask

  // STATUS shows ARMED without DRAINING by the given cycle
  task automatic wait_armed(input longint limit, input string event_name, input longint event_cycle);
    logic [31:0] value;

    do
      cfg_read(STATUS, value);
    while ((!value[7] || value[6]) && core_cycle < limit);
    if (!value[7] || value[6])
      fail($sformatf("STATUS %08h %0d cycles after %s, ARMED without DRAINING expected", value, core_cycle - event_cycle,
                     event_name));
    else
      $display("ARMED %0d cycles after %s", core_cycle - event_cycle, event_name);
  endtask

  task automatic firmware();
    int frame;

    forever begin
      wait (dlmap_frames.size() > 0);
      frame = dlmap_frames.pop_front();
      if (firmware_mode == 0) begin
        for (int slot = 0; slot < frames[frame].descriptor_count; slot++)
          write_descriptor(frame, slot);
        if (extra_descriptor.exists(frame)) begin
          cfg_write(DESC + 16'(4 * frames[frame].descriptor_count), {8'(frame_number_seen[frame]), 4'b0001, extra_descriptor[frame]});
          skipped_expected++;
        end
        if (firmware_commit)
          write_commit(frame);
      end
    end
  endtask

  // register checks after a frame
  int search_cycles_first = -1;
  int search_cycles_last = 0;

  function automatic bit search_length_valid(input int cycles);
    for (int lanes = 15; lanes <= 20; lanes++)
      if (cycles == 129 + 2 * lanes + 433 * ((190 + lanes - 1) / lanes))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_frame_registers(input int frame);
    logic [31:0] value;

    cfg_read(CELL, value);
    if (value[6:0] != frames[frame].preamble || value[13:8] != frames[frame].cell_id || value[17:16] != frames[frame].segment
        || signed_field(32'(value[22:20]), 3) != frames[frame].mu)
      fail($sformatf("CELL reads %08h after frame %0d", value, frame));
    cfg_read(TIMING, value);
    if (value != frame_timing_seen[frame])
      fail($sformatf("TIMING reads %08h, the header gave %08h", value, frame_timing_seen[frame]));
    cfg_read(FRAMES, value);
    if (value != frame_number_seen[frame])
      fail($sformatf("FRAMES reads %0d after frame number %0d", value, frame_number_seen[frame]));
    cfg_read(SKIPPED, value);
    if (value != skipped_expected)
      fail($sformatf("SKIPPED reads %0d, expected %0d", value, skipped_expected));
    cfg_read(SEARCH_CYCLES, value);
    search_cycles_last = value;
    if (!search_length_valid(value))
      fail($sformatf("SEARCH_CYCLES reads %0d, not 129 + 2L + 433 ceil(190 / L) for L of 15 to 20", value));
    if (search_cycles_first < 0)
      search_cycles_first = value;
    else if (value != search_cycles_first)
      fail($sformatf("SEARCH_CYCLES reads %0d after %0d", value, search_cycles_first));
    cfg_read(ERROR, value);
    if ((value & ~32'(error_allowed)) != 0)
      fail($sformatf("ERROR reads %08h", value));
  endtask

  // frames of a case whose input was cut before them
  task automatic forget_frames(input int first, input int last);
    for (int frame = first; frame <= last; frame++)
      frame_closed[frame] = 1'b1;
    if (frame_next <= last)
      frame_next = last + 1;
  endtask

  task automatic wait_frame(input int frame);
    step = $sformatf("frame %0d of %s", frame, case_name);
    wait (frame < frame_closed.size() && frame_closed[frame]);
  endtask

  task automatic setup_receiver();
    logic [31:0] value;

    step = "setup";
    cfg_read(THRESHOLD, value);
    if (value != THRESHOLD_RESET)
      fail($sformatf("THRESHOLD reads %08h after reset", value));
    cfg_read(CONTROL, value);
    if (value != 0)
      fail($sformatf("CONTROL reads %08h after reset", value));
    cfg_write(IRQ_ENABLE, 32'hF);
    irq_enable_written = 4'hF;
    cfg_write(CONTROL, 32'h1);
  endtask

  // runs
  real watchdog_ns = 2.0e6;

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL %s: watchdog at %0d ns, waiting for %s", test_name, $time, step);
        $finish;
      end
    end
  end

  task automatic extend_watchdog(input real margin_ns);
    watchdog_ns = $realtime + sample_count * 2.0 * rx_period + margin_ns;
  endtask

  task automatic wait_core_cycle(input longint cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  task automatic wait_played();
    wait (!sample_playing);
  endtask

  // the table load runs beside the leading noise and must end before the first search
  task automatic start_case(input string name, input bit first);
    load_case(name);
    extend_watchdog(first ? 500000.0 : 300000.0);
    if (first)
      setup_receiver();
    play_from(0);
    if (first && !table_loaded)
      load_table();
  endtask

  task automatic finish_case(input int frame);
    wait_frame(frame);
    if (!frame_truncate[frame])
      check_frame_registers(frame);
    wait_played();
  endtask

  always @(posedge core_clk)
    if (checks_on && ul_strobe && !table_loaded)
      fail("the preamble table load had not ended at the first ul_strobe");

  task automatic run_workload();
    load_case("workload");
    extend_watchdog(600000.0);
    load_table();
    setup_receiver();
    play_from(0);
    for (int frame = 0; frame < frames.size(); frame++) begin
      wait_frame(frame);
      check_frame_registers(frame);
    end
    $display("FIGURE search_cycles %0d", search_cycles_last);
  endtask

  // skipped descriptors, an abandoned search, ENABLE cleared in the last frame
  task automatic run_offsets();
    logic [31:0] value;
    int headers_before;

    extra_descriptor[0] = 20'h0010F;
    extra_descriptor[2] = 20'h60250;
    start_case("offset_m2", 1'b1);
    finish_case(0);

    start_case("offset_m1", 1'b0);
    abandon_search(1);
    stop_playing();

    // at decimator phase 0 the preamble's tail crosses the threshold twice in a few samples
    load_case("offset_p2");
    extend_watchdog(300000.0);
    wait_decimator_phase(0);
    play_from(0);
    restart_in_preamble(2, 136);

    headers_before = headers_seen;
    start_case("offset_p1", 1'b0);
    wait (headers_seen == headers_before + 1);
    cfg_write(CONTROL, 32'h0);
    finish_case(3);
    wait (!stat_acquired);
    repeat (200) @(posedge core_clk);
    cfg_read(STATUS, value);
    if (value[7] || value[0])
      fail($sformatf("STATUS %08h after ENABLE was cleared and the frame ended", value));
  endtask

  // ENABLE cleared with REARM between the detector's hit and the timing close, which ARMED and ACQUIRED
  // both low show
  task automatic abandon_search(input int frame);
    logic [31:0] status_before;
    logic [31:0] value;
    int strobes_before;
    int headers_before;
    int close_word;

    step = "abandoned search";
    wait (sample_next >= frames[frame].cp_start - 4 * 50);
    cfg_read(STATUS, status_before);
    if (!status_before[7] || status_before[0] || status_before[6])
      fail($sformatf("STATUS %08h before the preamble, ARMED without ACQUIRED or DRAINING expected", status_before));
    strobes_before = strobes;
    headers_before = headers_seen;
    close_word = frames[frame].cp_start + 4 * (576 + 68);
    do
      cfg_read(STATUS, value);
    while (value[7] && sample_next < close_word);
    if (value[7] || value[0])
      fail($sformatf("STATUS %08h, no timing search seen before the expected close", value));
    cfg_write(CONTROL, 32'h2);
    frame_truncate[frame] = 1'b1;
    forget_frames(frame, frame);
    $display("search abandoned %0d samples after the preamble's prefix began", (sample_next - frames[frame].cp_start) / 4);

    wait (sample_next >= close_word + 4 * 600);
    if (strobes != strobes_before || headers_seen != headers_before)
      fail("ul_strobe or a header after the search was abandoned");
    cfg_read(STATUS, value);
    if (value != (status_before & ~32'h80))
      fail($sformatf("STATUS %08h after the abandoned search, %08h expected", value, status_before & ~32'h80));
    cfg_write(CONTROL, 32'h1);
  endtask

  // REARM after the preamble's prefix has passed and before the detector's crossing, so that the
  // detector sees only the preamble's tail. Nothing may come from that preamble unless the whole
  // frame does.
  task automatic restart_in_preamble(input int frame, input int samples);
    int strobes_before;
    int headers_before;
    int taken;

    step = "restart in a preamble";
    strobes_before = strobes;
    headers_before = headers_seen;
    wait (sample_next >= frames[frame].cp_start + 4 * samples);
    cfg_write(CONTROL, 32'h3);
    taken = (sample_next - frames[frame].cp_start) / 4;
    $display("REARM %0d samples after the preamble's prefix began", taken);
    if (taken > 171)
      fail($sformatf("REARM taken %0d samples after the preamble's prefix began, not within 102 to 171", taken));
    if (frame + 1 < frames.size())
      wait (sample_next >= frames[frame + 1].cp_start);
    else
      wait_played();
    if (headers_seen == headers_before) begin
      if (strobes != strobes_before)
        fail("ul_strobe without a header after the REARM in the preamble");
      forget_frames(frame, frame);
    end
    else begin
      finish_case(frame);
    end
  endtask

  task automatic run_single(input string name, input int percent, input bit slip);
    sample_slip = slip;
    ready_percent = percent;
    start_case(name, 1'b1);
    finish_case(0);
  endtask

  task automatic run_qpsk_row();
    run_single("qpsk_row", 90, 1'b0);
    start_case("qpsk_margin", 1'b0);
    finish_case(1);
    start_case("qpsk_margin_peak", 1'b0);
    finish_case(2);
  endtask

  // one margin case from a chosen decimator phase, with dl_tready high
  // the phase is the decimator's input count modulo 4 when the case's first word enters it; the
  // decimator counts the words that the sample FIFO hands it from the core reset on, and in this
  // run's reset sequence that count is one word behind words_driven
  localparam int DECIMATOR_LAG = 1;

  task automatic wait_decimator_phase(input int phase);
    step = "decimator phase";
    do
      @(word_started);
    while ((words_driven - DECIMATOR_LAG) % 4 != phase);
  endtask

  task automatic play_at_phase(input int phase);
    wait_decimator_phase(phase);
    play_from(0);
  endtask

  task automatic run_margin_phase();
    string name;
    int phase;

    if (!$value$plusargs("case=%s", name) || !$value$plusargs("phase=%d", phase) || phase < 0 || phase > 3) begin
      fail("a margin phase run needs +case=NAME and +phase=0 to 3");
      finish_run();
    end
    void'($value$plusargs("case_folder=%s", case_folder));
    load_case(name);
    extend_watchdog(500000.0);
    setup_receiver();

    play_at_phase(phase);
    $display("case %s from decimator input %0d, phase %0d", name, words_driven - DECIMATOR_LAG, phase);
    load_table();

    for (int frame = 0; frame < frames.size(); frame++)
      finish_case(frame);
  endtask

  // REARM while leakage 6 dB above the preamble fills the detector's sums
  localparam int LEAKAGE_WORDS = 2400;

  task automatic run_low_snr();
    logic [31:0] value;
    int strobes_before;

    run_single("low_snr", 100, 1'b0);
    start_case("leakage", 1'b0);
    step = "rearm in leakage";
    wait (sample_next >= LEAKAGE_WORDS / 2);
    cfg_write(CONTROL, 32'h3);
    if (sample_next >= LEAKAGE_WORDS)
      fail($sformatf("REARM taken at input word %0d, after the leakage", sample_next));
    finish_case(1);

    // at lag 170 each pair gives |C|^2 of at most a quarter of max(P)^2, so lambda^2 of 0.4 must not
    // fire on it
    step = "pulse pairs";
    cfg_write(THRESHOLD, 32'h0000_6666);
    cfg_write(CONTROL, 32'h3);
    strobes_before = strobes;
    start_case("pulse_pairs", 1'b0);
    wait_played();
    cfg_read(STATUS, value);
    if (!value[7] || value[0] || strobes != strobes_before)
      fail($sformatf("STATUS %08h and %0d strobes after the pulse pairs, ARMED and no strobe expected", value,
                     strobes - strobes_before));
    cfg_write(THRESHOLD, THRESHOLD_RESET);
    cfg_write(CONTROL, 32'h3);

    // the receiver's own noise 54 dB below the data, with no frame on the air
    step = "noise floor";
    strobes_before = strobes;
    start_case("noise_floor", 1'b0);
    wait_played();
    repeat (9400) @(posedge core_clk);
    cfg_read(STATUS, value);
    if (!value[7] || value[0] || strobes != strobes_before)
      fail($sformatf("STATUS %08h and %0d strobes after the noise floor, ARMED and no strobe expected", value,
                     strobes - strobes_before));
    cfg_read(ERROR, value);
    if (value != 0)
      fail($sformatf("ERROR reads %08h after the noise floor", value));

    // at decimator phase 0 the first full window after this REARM lies just below the threshold on the
    // preamble's tail
    load_case("restart_tail");
    extend_watchdog(300000.0);
    play_at_phase(0);
    restart_in_preamble(2, 132);
    finish_case(3);
  endtask

  // an FCH whose DL-MAP does not fit its pair count
  task automatic run_qam16_row();
    logic [31:0] value;

    run_single("qam16_row", 100, 1'b1);
    start_case("fch_fit", 1'b0);
    error_allowed = 4'b1000;
    wait_frame(1);
    step = "FCH error";
    repeat (100) @(posedge core_clk);
    if (!stat_error[ERROR_FCH] || !stat_irq)
      fail($sformatf("stat_error %04b stat_irq %0d after an FCH whose DL-MAP does not fit", stat_error, stat_irq));
    cfg_read(ERROR, value);
    if (value != 32'h8)
      fail($sformatf("ERROR reads %08h after the failed FCH", value));
    cfg_write(ERROR, 32'h8);
    repeat (8) @(posedge core_clk);
    if (stat_error != 0 || stat_irq)
      fail($sformatf("stat_error %04b stat_irq %0d after clearing ERROR", stat_error, stat_irq));
    error_allowed = '0;
    check_frame_registers(1);
    cfg_read(STATUS, value);
    if (!value[7] || value[0])
      fail($sformatf("STATUS %08h after the failed FCH, ARMED expected", value));
    stop_playing();

    // a row of fifteen one-slot 16-QAM bursts, the decoder's slowest row
    start_case("row_slots", 1'b0);
    write_ahead(2);
    finish_case(2);
    firmware_mode = 0;

    // 16-qam clusters about 6 dB below the pair's mean, without noise
    step = "faded 16-QAM";
    start_case("qam16_fade", 1'b0);
    finish_case(3);

    // 16-qam clusters 10 to 12 dB below the pair's mean, without noise
    step = "notched 16-QAM";
    start_case("qam16_notch", 1'b0);
    finish_case(4);
  endtask

  // cycle at which a symbol's lead reaches a count
  function automatic longint lead_cycle(input int symbol, input int lead);
    return strobe_cycle + 2 + longint'((lead + 576 * symbol - 579) * 8.0 * rx_period / core_period + 0.5);
  endfunction

  // release of the DL-MAP's last row
  longint deadline_cycle = 0;

  task automatic find_deadline(input int frame);
    int dlmap_slots;
    int last_slot;
    int row;
    int kept;
    int symbol;
    byte unsigned fch [6];

    for (int b = 0; b < 6; b++)
      fch[b] = packet_bytes[packet_offset[frames[frame].packet_first] + b];
    dlmap_slots = {fch[1][3:0], fch[2][7:4]};
    last_slot = 4 + dlmap_slots - 1;
    row = last_slot / 15;
    kept = 14 - last_slot % 15;
    symbol = 2 * row + 3;
    deadline_cycle = lead_cycle(symbol, 984 - 48 * kept);
    $display("DL-MAP of %0d slots ends in row %0d with %0d kept slots, deadline at cycle %0d, %0d after ul_strobe",
             dlmap_slots, row, kept, deadline_cycle, deadline_cycle - strobe_cycle);
  endtask

  // a write driven after edge c is taken at edge c + 3 or c + 4
  task automatic write_taken_by(input logic [15:0] address, input logic [31:0] data, input longint cycle);
    wait_core_cycle(cycle - 4);
    cfg_write(address, data);
  endtask

  task automatic run_dlmap_row(input bit late);
    logic [31:0] value;
    longint taken;
    int frame;

    firmware_mode = 1;
    start_case("dlmap_row", 1'b1);
    frame = 0;
    step = "DL-MAP packet";
    wait (dlmap_frames.size() > 0);
    void'(dlmap_frames.pop_front());
    find_deadline(frame);
    if (core_cycle > deadline_cycle - 200)
      fail($sformatf("DL-MAP packet left at cycle %0d, too close to the deadline", core_cycle));
    step = "kept row";
    cfg_read(STATUS, value);
    if (value != {11'b0, 5'd0, 4'd0, 4'(frames[frame].pairs), 8'b0011_1011})
      fail($sformatf("STATUS %08h before the deadline, expected row 0, %0d pairs, KEPT_WAIT, DLMAP_DONE, FCH_VALID, CELL_VALID and ACQUIRED",
                     value, frames[frame].pairs));
    if (late) begin
      drop_expected(frames[frame].packet_first + 2);
      skipped_expected = 1;
      write_taken_by(DESC, {8'(frame_number_seen[frame]), 4'b0001, descriptor_words[frames[frame].descriptor_first]}, deadline_cycle + 4);
      taken = cfg_write_taken_cycle;
      if (taken < deadline_cycle + 3)
        fail($sformatf("late descriptor taken at cycle %0d, deadline %0d", taken, deadline_cycle));
    end
    else begin
      write_taken_by(DESC, {8'(frame_number_seen[frame]), 4'b0001, descriptor_words[frames[frame].descriptor_first]}, deadline_cycle - 4);
      taken = cfg_write_taken_cycle;
      if (taken > deadline_cycle - 4)
        fail($sformatf("descriptor taken at cycle %0d, deadline %0d", taken, deadline_cycle));
    end
    $display("descriptor 0 taken at cycle %0d, %0d from the deadline", taken, taken - deadline_cycle);
    wait_core_cycle(deadline_cycle + 40);
    cfg_read(STATUS, value);
    if (value[5])
      fail($sformatf("STATUS %08h after the deadline, KEPT_WAIT still set", value));
    for (int slot = 1; slot < frames[frame].descriptor_count; slot++)
      write_descriptor(frame, slot);
    write_commit(frame);
    finish_case(frame);
    if (late) begin
      firmware_mode = 0;
      start_case("qam16_margin_c", 1'b0);
      finish_case(1);
      start_case("qam16_margin_d", 1'b0);
      finish_case(2);
      start_case("qam16_margin_e", 1'b0);
      finish_case(3);
      start_case("qam16_margin_f", 1'b0);
      finish_case(4);
      start_case("qam16_margin_g", 1'b0);
      finish_case(5);
      start_case("qam16_margin_h", 1'b0);
      finish_case(6);
      start_case("qam16_margin_i", 1'b0);
      finish_case(7);
      return;
    end

    // a DL-MAP ending in subchannel 0 keeps 14 slots of its last row
    firmware_mode = 0;
    start_case("dlmap_kept", 1'b0);
    step = "DL-MAP packet";
    wait (headers_seen == 2);
    find_deadline(1);
    wait (dlmap_cycle > strobe_cycle);
    $display("DL-MAP packet left %0d cycles before the deadline", deadline_cycle - dlmap_cycle);
    if (dlmap_cycle >= deadline_cycle - 3)
      fail("DL-MAP packet left too late for the kept row's descriptors");
    finish_case(1);

    // fourteen kept one-slot 16-QAM bursts released by the deadline alone
    start_case("kept_slots", 1'b0);
    write_ahead(2);
    wait (headers_seen == 3);
    find_deadline(2);
    step = "kept bursts";
    wait (open_kind == 3);
    if (core_cycle < deadline_cycle)
      fail($sformatf("kept burst packet began at cycle %0d, before the deadline at %0d", core_cycle, deadline_cycle));
    finish_case(2);
  endtask

  // first burst packet open
  task automatic wait_burst_open();
    step = "first burst packet";
    wait (open_kind == 3 && packet_beats >= 3);
    @(negedge core_clk);
  endtask

  localparam int ONE_CYCLE_RESET_DELAY = 1156;

  task automatic run_reset_core();
    logic [31:0] value;
    logic [1:0] response;
    longint released;

    released = 0;
    start_case("offset_p2", 1'b1);
    wait_burst_open();
    frame_truncate[0] = 1'b1;
    strobe_extra_allowed = 1;
    step = "core reset";
    core_reset_start();
    repeat (12) @(posedge core_clk);

    // accesses waiting out the reset
    fork
      begin
        cfg_read(FRAMES, value);
        if (cfg_read_taken_cycle <= released + 2)
          fail($sformatf("FRAMES read taken at cycle %0d, reset released after %0d", cfg_read_taken_cycle, released));
        if (value != 0)
          fail($sformatf("FRAMES reads %0d after the core reset", value));
      end
      begin
        cfg_write(PRE, table_word[0]);
        if (cfg_write_taken_cycle <= released + 2)
          fail($sformatf("table write taken at cycle %0d, reset released after %0d", cfg_write_taken_cycle, released));
      end
      begin
        repeat (30) @(posedge core_clk);
        released = core_cycle;
        core_reset_end();
      end
    join

    // accesses right after the in-reset flag falls
    step = "after core reset";
    released = core_cycle;
    core_reset_start();
    repeat (6) @(posedge core_clk);
    core_reset_end();
    released = core_cycle;
    repeat (2) @(posedge core_clk);
    fork
      begin
        cfg_read(STATUS, value);
        if (cfg_read_taken_cycle > released + 8)
          fail($sformatf("STATUS read taken at cycle %0d, reset released after %0d", cfg_read_taken_cycle, released));
        if (value[6:0] != 0 || value[20:8] != 0)
          fail($sformatf("STATUS %08h just after the core reset", value));
      end
      begin
        cfg_write(PRE + 4, table_word[1]);
        if (cfg_write_taken_cycle > released + 8)
          fail($sformatf("table write taken at cycle %0d, reset released after %0d", cfg_write_taken_cycle, released));
      end
    join
    cfg_read(CONTROL, value);
    if (value != 1)
      fail($sformatf("CONTROL reads %08h after the core reset", value));
    // stale descriptors and COMMIT
    cfg_read(DESC + 4, value);
    if (value != {8'd1, 4'b0001, descriptor_words[frames[0].descriptor_first + 1]})
      fail($sformatf("DESC(1) reads %08h after the core reset", value));
    cfg_read(COMMIT, value);
    if (value != 32'h101)
      fail($sformatf("COMMIT reads %08h after the core reset", value));
    wait_played();

    start_case("qpsk_margin_b", 1'b0);
    finish_case(1);

    // one-cycle core reset in a burst, then a whole frame. The delay puts the reset two cycles after
    // the deinterleaver's read of the first soft pair of the burst's next block. It was found on the
    // RTL and holds only while the decoder's timing stays as it is.
    start_case("qam16_row", 1'b0);
    wait_burst_open();
    frame_truncate[2] = 1'b1;
    step = "one-cycle core reset";
    repeat (ONE_CYCLE_RESET_DELAY) @(negedge core_clk);
    core_reset_start();
    core_reset_end();
    $display("one-cycle core reset at cycle %0d", core_cycle);
    stop_playing();
    repeat (100) @(posedge core_clk);

    // a preamble of one tone leaves every product of the cell search at zero, so the tie rule
    // must give slot 0 of segment 1 at offset -2
    start_case("tone_preamble", 1'b0);
    finish_case(3);
  endtask

  task automatic run_reset_cfg();
    logic [31:0] value;
    logic [1:0] response;
    int frame;

    firmware_mode = 1;
    start_case("offset_0", 1'b1);
    frame = 0;
    step = "DL-MAP packet";
    wait (dlmap_frames.size() > 0);
    void'(dlmap_frames.pop_front());
    write_descriptor(frame, 0);

    // cfg reset during a held write response
    step = "cfg reset";
    for (int burst = 0; burst < frames[frame].descriptor_count; burst++)
      drop_expected(frames[frame].packet_first + 2 + burst);
    cfg_drop_allowed = 1'b1;
    fork
      begin
        cfg_write_dropped = 1'b0;
        cfg_write_full(DESC + 4, {8'(frame_number_seen[frame]), 4'b0001, descriptor_words[frames[frame].descriptor_first + 1]},
                       4'hf, 0, 200, response);
        if (!cfg_write_dropped)
          fail("a write waiting for its response survived the cfg reset");
      end
      begin
        wait (cfg_bvalid);
        repeat (3) @(posedge cfg_clk);
        cfg_reset_start();
      end
    join
    irq_enable_written = '0;
    repeat (8) @(posedge cfg_clk);
    cfg_reset_end();
    cfg_drop_allowed = 1'b0;

    // accesses in the first cfg_clk cycle
    step = "after cfg reset";
    fork
      begin
        cfg_read(THRESHOLD, value);
        if (value != THRESHOLD_RESET)
          fail($sformatf("THRESHOLD reads %08h after the cfg reset", value));
      end
      cfg_write(IRQ_ENABLE, 32'h5);
    join
    irq_enable_written = 4'h5;
    cfg_read(CONTROL, value);
    if (value != 0)
      fail($sformatf("CONTROL reads %08h after the cfg reset", value));
    cfg_read(IRQ_ENABLE, value);
    if (value != 5)
      fail($sformatf("IRQ_ENABLE reads %08h after writing 5", value));
    cfg_read(DESC, value);
    if (value[20])
      fail($sformatf("DESC(0) reads %08h with VALID after the cfg reset", value));
    cfg_read(COMMIT, value);
    if (value != 0)
      fail($sformatf("COMMIT reads %08h after the cfg reset", value));
    cfg_read(ERROR, value);
    if (value != 0)
      fail($sformatf("ERROR reads %08h after the cfg reset", value));

    // frame end without bursts, then idle
    step = "frame end without bursts";
    wait_frame(frame);
    wait_played();
    wait (!stat_acquired);
    repeat (400) @(posedge core_clk);
    cfg_read(STATUS, value);
    if (value[7] || value[0])
      fail($sformatf("STATUS %08h after the frame that met the cfg reset", value));
    cfg_read(SKIPPED, value);
    if (value != 0)
      fail($sformatf("SKIPPED reads %0d after the cfg reset frame", value));

    firmware_mode = 0;
    irq_enable_written = 4'hF;
    cfg_write(IRQ_ENABLE, 32'hF);
    cfg_write(CONTROL, 32'h1);
    start_case("offset_p2", 1'b0);
    finish_case(1);
  endtask

  // rx_fclk stops while rx_rst_n is low, and beat 0 moves to the other edge afterwards
  task automatic run_reset_rx();
    logic [31:0] value;
    longint released;

    start_case("offset_m1", 1'b1);
    step = "DL-MAP packet";
    wait (open_kind == 2 && packet_beats >= 2);
    @(negedge core_clk);
    frame_truncate[0] = 1'b1;
    error_allowed = 4'b0100;
    step = "rx reset";
    sample_clock_on = 1'b0;
    #(100.0);
    rx_reset_start();
    #(200.0);
    stop_playing();
    start_case("low_snr", 1'b0);
    sample_slip = 1'b1;
    sample_clock_on = 1'b1;
    repeat (5) @(posedge rx_fclk);
    rx_reset_end();
    released = core_cycle;
    step = "restart flag";
    while (!stat_error[ERROR_RESTART] && core_cycle < released + 60)
      @(posedge core_clk);
    if (!stat_error[ERROR_RESTART])
      fail("stat_error RESTART not set after the rx reset");
    repeat (4) @(posedge core_clk);
    if (!stat_irq)
      fail("stat_irq low with RESTART set and enabled");

    // cleared at once, so that a FIFO overflow in the first samples after the reset would show
    cfg_read(ERROR, value);
    if (value != 32'h4)
      fail($sformatf("ERROR reads %08h after the rx reset", value));
    cfg_write(ERROR, 32'h4);
    repeat (8) @(posedge core_clk);
    if (stat_error != 0 || stat_irq)
      fail($sformatf("stat_error %04b stat_irq %0d after clearing ERROR", stat_error, stat_irq));
    error_allowed = '0;
    $display("ERROR cleared %0d cycles after the rx reset", core_cycle - released);
    wait_frame(0);
    finish_case(1);
  endtask

  // colliding requests
  bit status_poll = 1'b0;

  task automatic poll_status();
    logic [31:0] value;
    int frames_read;
    int next_descriptor;

    frames_read = 0;
    next_descriptor = 0;
    while (status_poll) begin
      cfg_read(STATUS, value);
      if (value[31:21] != 0)
        fail($sformatf("STATUS %08h has bits above 20", value));
      if (value[11:8] != 0 && value[11:8] != frames[0].pairs)
        fail($sformatf("STATUS %08h pair count", value));
      if (value[20:16] > 16 || value[20:16] < next_descriptor)
        fail($sformatf("STATUS %08h NEXT_DESC after %0d", value, next_descriptor));
      next_descriptor = value[20:16];
      cfg_read(FRAMES, value);
      if (value < frames_read || value > 1)
        fail($sformatf("FRAMES reads %0d after %0d", value, frames_read));
      frames_read = value;
      cfg_read(SEARCH_CYCLES, value);
      if (value != 0 && !search_length_valid(value))
        fail($sformatf("SEARCH_CYCLES reads %0d while it moves", value));
      cfg_read(CELL, value);
      if (value != 0 && (value[6:0] != frames[0].preamble || signed_field(32'(value[22:20]), 3) != frames[0].mu))
        fail($sformatf("CELL reads %08h while it moves", value));
    end
  endtask

  task automatic expect_response(input logic [15:0] address, input bit write, input logic [31:0] data, input logic [3:0] strobe,
                                 input logic [1:0] expected, input logic [31:0] expected_data);
    logic [1:0] response;
    logic [31:0] value;

    if (write) begin
      cfg_write_full(address, data, strobe, 0, 0, response);
    end
    else begin
      cfg_read_full(address, 0, value, response);
      if (value != expected_data)
        fail($sformatf("read of 0x%04h gave %08h, expected %08h", address, value, expected_data));
    end
    if (response != expected)
      fail($sformatf("%s 0x%04h with strobe %04b answered %02b, expected %02b", write ? "write to" : "read of", address, strobe,
                     response, expected));
  endtask

  task automatic run_axi_collide();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] response;
    longint issued;
    longint answered;
    longint rearmed;
    int frame;
    int cut;

    start_case("pair_boundary", 1'b1);
    frame = 0;
    status_poll = 1'b1;
    fork
      poll_status();
    join_none

    // table write during the search
    step = "search";
    wait (strobes == 1);
    do begin
      repeat (100) @(posedge core_clk);
      cfg_read(STATUS, value);
    end while (!value[2]);
    issued = core_cycle;
    fork
      begin
        cfg_write(PRE + 8, table_word[2]);
        answered = cfg_write_answered_cycle;
        if (cfg_write_taken_cycle > issued + 12)
          fail($sformatf("table write in the search taken %0d cycles after it was offered", cfg_write_taken_cycle - issued));
        if (answered < issued + 50)
          fail($sformatf("table write in the search answered after %0d cycles", answered - issued));
      end
      begin
        repeat (40) @(posedge core_clk);
        cfg_read_full(THRESHOLD, 0, value, response);
        if (cfg_read_taken_cycle > issued + 60 || value != THRESHOLD_RESET || response != RESP_OKAY)
          fail($sformatf("THRESHOLD read beside a waiting table write gave %08h at cycle %0d", value, cfg_read_taken_cycle));
        cfg_read(STATUS, value);
        if (!value[2])
          fail($sformatf("STATUS %08h, the search ended before the table write was answered", value));
      end
    join
    if (headers_seen != 0)
      fail("header sent before the waiting table write was answered");
    $display("table write in the search answered after %0d cycles", answered - issued);

    // read and write in one cycle
    step = "read and write in one cycle";
    wait (headers_seen == 1);
    status_poll = 1'b0;
    wait (cfg_read_turn == cfg_read_tickets);
    fork
      cfg_write(IRQ_ENABLE, 32'h3);
      begin
        cfg_read(IRQ_ENABLE, value);
        if (value != 32'hF)
          fail($sformatf("IRQ_ENABLE read beside its write gave %08h, expected the old value", value));
      end
    join
    if (cfg_read_taken_cycle != cfg_write_taken_cycle)
      fail($sformatf("read taken at cycle %0d and write at %0d, not in one cycle", cfg_read_taken_cycle, cfg_write_taken_cycle));
    irq_enable_written = 4'h3;
    cfg_read(IRQ_ENABLE, value);
    if (value != 32'h3)
      fail($sformatf("IRQ_ENABLE reads %08h after writing 3", value));
    fork
      cfg_write(IRQ_ENABLE, 32'hF);
      begin
        cfg_read(THRESHOLD, value);
        if (value != THRESHOLD_RESET)
          fail($sformatf("THRESHOLD reads %08h beside an IRQ_ENABLE write", value));
      end
    join
    irq_enable_written = 4'hF;

    // responses of the map
    step = "responses";
    expect_response(16'h0030, 1'b0, 32'h0, 4'hF, RESP_SLVERR, 32'h0);
    expect_response(16'h0030, 1'b1, 32'h1234_5678, 4'hF, RESP_SLVERR, 32'h0);
    expect_response(16'h0800, 1'b0, 32'h0, 4'hF, RESP_SLVERR, 32'h0);
    expect_response(16'h0140, 1'b0, 32'h0, 4'hF, RESP_SLVERR, 32'h0);
    expect_response(PRE + 12, 1'b0, 32'h0, 4'hF, RESP_SLVERR, 32'h0);
    expect_response(PRE + 12, 1'b1, table_word[3], 4'h7, RESP_SLVERR, 32'h0);
    cfg_read(CELL, old_value);
    expect_response(CELL, 1'b1, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0);
    expect_response(CELL + 1, 1'b0, 32'h0, 4'hF, RESP_OKAY, old_value);
    expect_response(THRESHOLD, 1'b1, 32'hAABB_CC77, 4'b0001, RESP_OKAY, 32'h0);
    expect_response(THRESHOLD, 1'b0, 32'h0, 4'hF, RESP_OKAY, 32'h0000_1177);
    cfg_write(THRESHOLD, THRESHOLD_RESET);
    expect_response(DESC + 48, 1'b1, 32'h000A_3456, 4'hF, RESP_OKAY, 32'h0);
    expect_response(DESC + 48, 1'b1, 32'hFFFF_FFFF, 4'b0011, RESP_SLVERR, 32'h0);
    expect_response(DESC + 48, 1'b1, 32'hFFFF_FFFF, 4'b0100, RESP_SLVERR, 32'h0);
    expect_response(DESC + 48, 1'b0, 32'h0, 4'hF, RESP_OKAY, 32'h000A_3456);
    expect_response(ERROR, 1'b1, 32'hF, 4'hF, RESP_OKAY, 32'h0);
    expect_response(ERROR, 1'b0, 32'h0, 4'hF, RESP_OKAY, 32'h0);
    status_poll = 1'b1;
    fork
      poll_status();
    join_none

    // descriptor rewrite during its burst
    step = "descriptor rewrite";
    wait (open_kind == 3 && open_index == 0);
    value = {8'(frame_number_seen[frame]), 4'b0001, descriptor_words[frames[frame].descriptor_first]};
    value[16:8] = 9'd3;
    cfg_write(DESC, value);
    cfg_read(DESC, old_value);
    if (old_value != value)
      fail($sformatf("DESC(0) reads %08h after writing %08h", old_value, value));

    // REARM in the last burst
    step = "rearm";
    wait (open_kind == 3 && open_index == frames[frame].descriptor_count - 1 && packet_beats >= 2);
    frame_truncate[frame] = 1'b1;
    cfg_write(CONTROL, 32'h3);
    wait_frame(frame);
    status_poll = 1'b0;
    repeat (2000) @(posedge core_clk);
    cfg_read(STATUS, value);
    if (!value[7])
      fail($sformatf("STATUS %08h after REARM, ARMED expected", value));
    cfg_read(CONTROL, value);
    if (value != 1)
      fail($sformatf("CONTROL reads %08h after REARM", value));
    cfg_read(ERROR, value);
    if (value != 0)
      fail($sformatf("ERROR reads %08h after REARM", value));
    wait_played();

    // REARM under a stall from the DL-MAP's end: four 16-QAM blocks of three slots fill the deinterleaver's
    // pages, so the QPSK block of DESC(1) waits for them behind 16-QAM slot requests
    firmware_mode = 1;
    start_case("drop_block", 1'b0);
    commit_ahead(1);
    step = "REARM with a block waiting";
    wait (frame_active == 1 && open_kind == 2 && packet_beats >= 2);
    wait (open_kind != 2);
    @(negedge core_clk);
    ready_hold_low = 1'b1;
    frame_truncate[1] = 1'b1;
    do begin
      repeat (200) @(posedge core_clk);
      cfg_read(STATUS, value);
    end while (value[20:16] < 2 && sample_playing);
    repeat (2000) @(posedge core_clk);
    cut = packets_cut;
    cfg_write(CONTROL, 32'h3);
    rearmed = core_cycle;
    wait_armed(rearmed + 6000, "REARM", rearmed);
    repeat (100) @(posedge core_clk);
    ready_hold_low = 1'b0;
    while (packets_cut == cut && core_cycle < rearmed + 12000)
      @(posedge core_clk);
    if (packets_cut == cut)
      fail("DESC(0)'s packet not ended with dl_tuser after REARM and the stall");
    else
      $display("DESC(0)'s packet ended %0d cycles after REARM, %0d after the stall", core_cycle - rearmed,
               core_cycle - rearmed - 100);
    firmware_mode = 0;
    wait_played();

    // the margin case at decimator phase 3, counted as the phase check counts it
    load_case("qam16_margin");
    extend_watchdog(300000.0);
    play_at_phase(3);
    finish_case(2);
  endtask

  // ring overrun under a long stall
  task automatic run_backpressure();
    logic [31:0] value;
    longint stalled;
    longint expected;
    longint overrun;
    int cut;

    start_case("workload", 1'b1);
    step = "long stall";
    wait (open_kind == 3 && open_index == 1 && packet_beats >= 2);
    @(negedge core_clk);
    ready_hold_low = 1'b1;
    stalled = core_cycle;
    expected = lead_cycle(5, 985) + 4;
    frame_truncate[0] = 1'b1;
    error_allowed = 4'b0001;
    while (!stat_error[ERROR_OVERRUN] && core_cycle < stalled + 30000)
      @(posedge core_clk);
    overrun = core_cycle;
    if (!stat_error[ERROR_OVERRUN])
      fail("no OVERRUN after 30,000 cycles of stall");
    $display("OVERRUN at cycle %0d, %0d cycles after the stall began, %0d from the lead limit", overrun, overrun - stalled,
             overrun - expected);
    if (overrun < expected - 4 || overrun > expected + 4)
      fail($sformatf("OVERRUN at cycle %0d, the lead passes 984 at about %0d", overrun, expected));
    repeat (4) @(posedge core_clk);
    if (!stat_irq)
      fail("stat_irq low with OVERRUN set and enabled");

    // workload cut after its first frame
    stop_playing();
    forget_frames(1, 2);
    repeat (300) @(posedge core_clk);
    ready_hold_low = 1'b0;
    wait_frame(0);
    cfg_read(ERROR, value);
    if (value != 32'h1)
      fail($sformatf("ERROR reads %08h after the overrun", value));
    cfg_write(ERROR, 32'h1);
    repeat (8) @(posedge core_clk);
    if (stat_error != 0 || stat_irq)
      fail($sformatf("stat_error %04b stat_irq %0d after clearing ERROR", stat_error, stat_irq));
    error_allowed = '0;

    // short stalls without loss
    step = "short stalls";
    ready_percent = 70;
    start_case("qam16_margin_b", 1'b0);
    wait (open_kind == 3 && packet_beats >= 2);
    stall_left = 3000;
    finish_case(3);

    // dl_tready low from the FCH packet on, so that the dropped frame drains while it stays low
    step = "stall from the FCH";
    ready_percent = 100;
    stall_left = 0;
    firmware_mode = 1;
    start_case("drop_stall", 1'b0);
    commit_ahead(4);
    wait (frame_active == 4 && packet_next > frames[4].packet_first);
    @(negedge core_clk);
    ready_hold_low = 1'b1;
    stalled = core_cycle;
    frame_truncate[4] = 1'b1;
    error_allowed = 4'b0001;
    while (!stat_error[ERROR_OVERRUN] && core_cycle < stalled + 30000)
      @(posedge core_clk);
    overrun = core_cycle;
    if (!stat_error[ERROR_OVERRUN])
      fail("no OVERRUN after 30,000 cycles of stall");
    wait_armed(overrun + 6000, "OVERRUN", overrun);
    if (!dl_tvalid || frame_closed[4])
      fail("the dropped frame's packet did not wait at the port for its close");
    cut = packets_cut;
    ready_hold_low = 1'b0;
    wait_frame(4);
    if (packets_cut != cut + 1)
      fail("the DL-MAP packet did not end with dl_tuser");
    cfg_read(ERROR, value);
    if (value != 32'h1)
      fail($sformatf("ERROR reads %08h after the overrun", value));
    cfg_write(ERROR, 32'h1);
    error_allowed = '0;
    stop_playing();

    // dl_tready low from ul_strobe on, so that the header waits at the port when the frame is dropped
    drop_behind_header(1'b0);
    drop_behind_header(1'b1);

    // frames found while the port still holds a packet or a header of the frame before
    drop_behind_packet(1'b0);
    drop_behind_packet(1'b1);
    search_behind_header();
  endtask

  // A frame dropped while its header waits at the port, by the ring's overrun or by REARM 1,000 cycles
  // after the header's first beat is offered: detection starts again while dl_tready is still low, and
  // when it returns the header leaves whole and nothing else of the frame follows.
  task automatic drop_behind_header(input bit rearm);
    logic [31:0] value;
    longint stalled;
    longint dropped;
    longint offered;
    int frame;
    int strobes_before;
    int headers_before;
    string event_name;

    step = rearm ? "REARM behind a waiting header" : "overrun behind a waiting header";
    ready_percent = 100;
    stall_left = 0;
    firmware_mode = 1;
    start_case("drop_stall", 1'b0);
    frame = frames.size() - 1;
    write_ahead(frame);
    for (int p = frames[frame].packet_first; p < frames[frame].packet_first + frames[frame].packet_count; p++)
      packet_skip[p] = 1'b1;
    frame_truncate[frame] = 1'b1;
    strobes_before = strobes;
    headers_before = headers_seen;
    wait (strobes > strobes_before);
    @(negedge core_clk);
    ready_hold_low = 1'b1;
    stalled = core_cycle;
    while (!dl_tvalid && core_cycle < stalled + 20000)
      @(posedge core_clk);
    if (!dl_tvalid)
      fail("no header offered 20,000 cycles after ul_strobe");
    offered = core_cycle;
    if (rearm) begin
      repeat (1000) @(posedge core_clk);
      cfg_write(CONTROL, 32'h3);
      event_name = "REARM";
    end else begin
      error_allowed = 4'b0001;
      while (!stat_error[ERROR_OVERRUN] && core_cycle < stalled + 40000)
        @(posedge core_clk);
      if (!stat_error[ERROR_OVERRUN])
        fail("no OVERRUN 40,000 cycles after ul_strobe with dl_tready low");
      event_name = "OVERRUN";
    end
    dropped = core_cycle;
    $display("%s %0d cycles after ul_strobe, the header offered %0d cycles after it", event_name, dropped - stalled,
             offered - stalled);
    wait_armed(dropped + 6000, event_name, dropped);
    if (!dl_tvalid || headers_seen != headers_before)
      fail("the header did not wait at the port through the drop");
    header_after_drop = 1'b1;
    ready_hold_low = 1'b0;
    while (headers_seen == headers_before && core_cycle < dropped + 20000)
      @(posedge core_clk);
    header_after_drop = 1'b0;
    if (headers_seen == headers_before)
      fail("the waiting header did not leave when dl_tready returned");
    else if (frame_active == frame)
      advance_skipped();
    repeat (3000) @(posedge core_clk);
    if (dl_tvalid || packet_beats != 0)
      fail("a packet of the dropped frame followed its header");
    if (!rearm) begin
      cfg_read(ERROR, value);
      if (value != 32'h1)
        fail($sformatf("ERROR reads %08h after the overrun", value));
      cfg_write(ERROR, 32'h1);
      error_allowed = '0;
    end
    firmware_mode = 0;
    stop_playing();
  endtask

  // pair_boundary with its descriptors and COMMIT written ahead and dl_tready held low from the end of
  // its first burst packet, so that the second waits at the port, then drop_stall with its descriptors
  // written ahead without COMMIT, dropped by the ring's overrun or by REARM 10,000 cycles after its
  // ul_strobe: detection starts again while dl_tready is still low, and when it returns the burst packet
  // leaves whole, then the dropped frame's header and nothing else of that frame.
  task automatic drop_behind_packet(input bit rearm);
    logic [31:0] value;
    longint ended;
    longint strobed;
    longint dropped;
    int earlier;
    int frame;
    int strobes_before;
    int headers_before;
    int cut;
    string event_name;

    ready_percent = 100;
    stall_left = 0;
    firmware_mode = 1;
    start_case("pair_boundary", 1'b0);
    earlier = frames.size() - 1;
    commit_ahead(earlier);
    step = "burst packet held at the port";
    wait (frame_active == earlier && packet_next > frames[earlier].packet_first + 2);
    @(negedge core_clk);
    ready_hold_low = 1'b1;
    wait (!stat_acquired);
    ended = core_cycle;
    wait_armed(ended + 6000, "the frame's end", ended);
    if (!dl_tvalid || packet_beats != 0 || frame_closed[earlier])
      fail("the last burst packet did not wait at the port");
    check_frame_registers(earlier);
    wait_played();

    start_case("drop_stall", 1'b0);
    frame = frames.size() - 1;
    write_ahead(frame);
    step = rearm ? "REARM behind a waiting packet" : "overrun behind a waiting packet";
    for (int p = frames[frame].packet_first; p < frames[frame].packet_first + frames[frame].packet_count; p++)
      packet_skip[p] = 1'b1;
    frame_truncate[frame] = 1'b1;
    strobes_before = strobes;
    headers_before = headers_seen;
    wait (strobes > strobes_before);
    strobed = core_cycle;
    if (rearm) begin
      wait_core_cycle(strobed + 10000);
      cfg_write(CONTROL, 32'h3);
      event_name = "REARM";
    end else begin
      error_allowed = 4'b0001;
      while (!stat_error[ERROR_OVERRUN] && core_cycle < strobed + 40000)
        @(posedge core_clk);
      if (!stat_error[ERROR_OVERRUN])
        fail("no OVERRUN 40,000 cycles after ul_strobe behind the waiting packet");
      event_name = "OVERRUN";
    end
    dropped = core_cycle;
    $display("%s %0d cycles after ul_strobe", event_name, dropped - strobed);
    wait_armed(dropped + 6000, event_name, dropped);
    if (!dl_tvalid || packet_beats != 0 || headers_seen != headers_before)
      fail("the burst packet did not wait at the port through the drop");

    // the burst packet, then the header
    cut = packets_cut;
    header_after_drop = 1'b1;
    ready_hold_low = 1'b0;
    while (headers_seen == headers_before && core_cycle < dropped + 20000)
      @(posedge core_clk);
    header_after_drop = 1'b0;
    if (headers_seen == headers_before)
      fail("the dropped frame's header did not leave when dl_tready returned");
    else if (frame_active == frame)
      advance_skipped();
    if (!frame_closed[earlier] || packets_cut != cut)
      fail("the waiting burst packet did not leave whole ahead of the header");
    check_frame_registers(frame);
    repeat (3000) @(posedge core_clk);
    if (dl_tvalid || packet_beats != 0 || headers_seen != headers_before + 1)
      fail("a packet of the dropped frame followed its header");
    if (!rearm) begin
      cfg_read(ERROR, value);
      if (value != 32'h1)
        fail($sformatf("ERROR reads %08h after the overrun", value));
      cfg_write(ERROR, 32'h1);
      error_allowed = '0;
    end
    firmware_mode = 0;
    stop_playing();
  endtask

  // drop_stall dropped by the ring's overrun while its header waits at the port, then drop_stall again,
  // whose cell search ends while that header still waits. The second frame is dropped at its search's
  // end with OVERRUN, sends nothing and leaves FRAMES, CELL and stat_cell_valid alone, and detection
  // starts again while dl_tready is still low.
  task automatic search_behind_header();
    logic [31:0] value;
    logic [31:0] frames_before;
    logic [31:0] cell_before;
    longint stalled;
    longint offered;
    longint strobed;
    longint overrun;
    int earlier;
    int frame;
    int strobes_before;
    int headers_before;
    bit cell_seen;

    ready_percent = 100;
    stall_left = 0;
    firmware_mode = 1;
    start_case("drop_stall", 1'b0);
    earlier = frames.size() - 1;
    write_ahead(earlier);
    step = "overrun behind a waiting header";
    for (int p = frames[earlier].packet_first; p < frames[earlier].packet_first + frames[earlier].packet_count; p++)
      packet_skip[p] = 1'b1;
    frame_truncate[earlier] = 1'b1;
    strobes_before = strobes;
    headers_before = headers_seen;
    wait (strobes > strobes_before);
    @(negedge core_clk);
    ready_hold_low = 1'b1;
    stalled = core_cycle;
    while (!dl_tvalid && core_cycle < stalled + 20000)
      @(posedge core_clk);
    if (!dl_tvalid)
      fail("no header offered 20,000 cycles after ul_strobe");
    offered = core_cycle;
    error_allowed = 4'b0001;
    while (!stat_error[ERROR_OVERRUN] && core_cycle < stalled + 40000)
      @(posedge core_clk);
    if (!stat_error[ERROR_OVERRUN])
      fail("no OVERRUN 40,000 cycles after ul_strobe with dl_tready low");
    overrun = core_cycle;
    wait_armed(overrun + 6000, "OVERRUN", overrun);
    if (!dl_tvalid || headers_seen != headers_before)
      fail("the header did not wait at the port through the drop");
    cfg_write(ERROR, 32'h1);
    repeat (8) @(posedge core_clk);
    if (stat_error != 0)
      fail($sformatf("stat_error %04b after clearing ERROR", stat_error));
    stop_playing();
    cfg_read(FRAMES, frames_before);
    cfg_read(CELL, cell_before);

    // its strobe has no header of its own
    step = "search behind a waiting header";
    strobe_extra_allowed = 1;
    start_case("drop_stall", 1'b0);
    frame = frames.size() - 1;
    strobes_before = strobes;
    wait (strobes > strobes_before);
    strobed = core_cycle;
    cell_seen = 1'b0;
    while (!stat_error[ERROR_OVERRUN] && core_cycle < strobed + 40000) begin
      cell_seen |= stat_cell_valid;
      @(posedge core_clk);
    end
    overrun = core_cycle;
    if (!stat_error[ERROR_OVERRUN])
      fail("no OVERRUN 40,000 cycles after ul_strobe behind the waiting header");
    $display("OVERRUN %0d cycles after ul_strobe, the first frame's header offered %0d cycles after its own", overrun - strobed,
             offered - stalled);
    if (overrun - strobed > offered - stalled + 100)
      fail("OVERRUN later than the cell search's end");
    wait_armed(overrun + 6000, "OVERRUN", overrun);
    cell_seen |= stat_cell_valid;
    if (cell_seen)
      fail("stat_cell_valid for the frame dropped at its search's end");
    if (!dl_tvalid || headers_seen != headers_before)
      fail("the header did not wait at the port through the second drop");
    cfg_read(FRAMES, value);
    if (value != frames_before)
      fail($sformatf("FRAMES reads %0d after the second drop, %0d before", value, frames_before));
    cfg_read(CELL, value);
    if (value != cell_before)
      fail($sformatf("CELL reads %08h after the second drop, %08h before", value, cell_before));

    // the first frame's header and nothing after it
    header_after_drop = 1'b1;
    ready_hold_low = 1'b0;
    while (headers_seen == headers_before && core_cycle < overrun + 20000)
      @(posedge core_clk);
    header_after_drop = 1'b0;
    if (headers_seen == headers_before)
      fail("the waiting header did not leave when dl_tready returned");
    else if (frame_active == earlier)
      advance_skipped();
    forget_frames(frame, frame);
    repeat (3000) @(posedge core_clk);
    if (dl_tvalid || packet_beats != 0 || headers_seen != headers_before + 1)
      fail("a packet followed the waiting header");
    cfg_read(ERROR, value);
    if (value != 32'h1)
      fail($sformatf("ERROR reads %08h after the overrun", value));
    cfg_write(ERROR, 32'h1);
    error_allowed = '0;
    firmware_mode = 0;
    stop_playing();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    cfg_idle();
    repeat (16) @(posedge core_clk);
    core_reset_end();
    cfg_reset_end();
    rx_reset_end();
    repeat (4) @(posedge core_clk);
    checks_on = 1'b1;
    fork
      firmware();
    join_none
    case (test_name)
      "workload": run_workload();
      "offsets": run_offsets();
      "low_snr": run_low_snr();
      "qam16_row": run_qam16_row();
      "qpsk_row": run_qpsk_row();
      "dlmap_row_deadline": run_dlmap_row(1'b0);
      "dlmap_row_late": run_dlmap_row(1'b1);
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_rx": run_reset_rx();
      "axi_collide": run_axi_collide();
      "backpressure": run_backpressure();
      "margin_phase": run_margin_phase();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
