`timescale 1ns/1ps

module front_end_tb;

  // plusargs test, build and fall
  string test_name;
  string build_dir;
  bit    beat_on_fall;

  // clocks
  logic core_clk = 1'b0;
  logic rx_fclk  = 1'b0;

  always #6.6667 core_clk = !core_clk;
  always #11.1607 rx_fclk = !rx_fclk;

  // reset synchronizers as in the top
  logic core_rst_n = 1'b0;
  logic rx_rst_n   = 1'b0;
  logic core_reset_n;
  logic rx_reset_n;

  reset_sync #(.ASYNC_ASSERT(0)) u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(1'b0),
    .rst_out_n(core_reset_n)
  );

  reset_sync #(.ASYNC_ASSERT(1)) u_rx_reset (
    .clk      (rx_fclk),
    .rst_in_n (rx_rst_n),
    .scan_mode(1'b0),
    .rst_out_n(rx_reset_n)
  );

  // front end
  logic [5:0]  rx_data = '0;
  logic        rx_frame = 1'b0;
  logic [23:0] capture_sample;
  logic        capture_valid;
  logic [23:0] fifo_sample;
  logic        fifo_valid;
  logic        fifo_restart;
  logic        fifo_overflow;
  logic [15:0] dec_i;
  logic [15:0] dec_q;
  logic        dec_valid;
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
  logic        ring_rearm = 1'b0;
  logic        load_start = 1'b0;
  logic [9:0]  load_first_index = '0;
  logic        load_busy;
  logic        raw_load_valid;
  logic [31:0] raw_load_sample;
  logic        raw_load_last;
  logic        load_overrun;
  logic [31:0] detect_threshold = 32'h0000_114e;
  logic        detect_enable = 1'b1;
  logic        detect_hit;
  logic [9:0]  detect_index;
  logic        timing_close;
  logic [9:0]  timing_index;
  logic [15:0] timing_phase_step;
  logic [15:0] timing_gamma_peak;
  logic        timing_strobe;
  logic        load_valid;
  logic [15:0] load_i;
  logic [15:0] load_q;
  logic        load_last;

  rx_capture u_rx_capture (
    .clk         (rx_fclk),
    .rst_n       (rx_reset_n),
    .rx_data     (rx_data),
    .rx_frame    (rx_frame),
    .sample      (capture_sample),
    .sample_valid(capture_valid)
  );

  rx_sample_fifo u_rx_sample_fifo (
    .wr_clk     (rx_fclk),
    .wr_rst_n   (rx_reset_n),
    .wr_sample  (capture_sample),
    .wr_valid   (capture_valid),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_reset_n),
    .scan_mode  (1'b0),
    .rd_sample  (fifo_sample),
    .rd_valid   (fifo_valid),
    .rd_restart (fifo_restart),
    .rd_overflow(fifo_overflow)
  );

  rx_decimator u_rx_decimator (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .in_sample(fifo_sample),
    .in_valid (fifo_valid),
    .out_i    (dec_i),
    .out_q    (dec_q),
    .out_valid(dec_valid)
  );

  sample_buffer u_sample_buffer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_mode       (1'b0),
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

  sync_detect u_sync_detect (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .rearm      (ring_rearm),
    .enable     (detect_enable),
    .threshold  (detect_threshold),
    .lag_valid  (lag_valid),
    .lag_current(lag_current),
    .lag_170    (lag_170),
    .lag_340    (lag_340),
    .lag_510    (lag_510),
    .fill       (ring_fill),
    .hit        (detect_hit),
    .hit_index  (detect_index)
  );

  sync_timing u_sync_timing (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .rearm         (ring_rearm),
    .start         (detect_hit),
    .decimated_valid(dec_valid),
    .lag_valid     (lag_valid),
    .lag_current   (lag_current),
    .lag_064       (lag_064),
    .lag_512       (lag_512),
    .lag_576       (lag_576),
    .wr_index      (ring_wr_index),
    .close         (timing_close),
    .close_index   (timing_index),
    .phase_step    (timing_phase_step),
    .peak_magnitude(timing_gamma_peak),
    .strobe        (timing_strobe)
  );

  sync_derotator u_sync_derotator (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .rearm           (ring_rearm),
    .phase_step      (timing_phase_step),
    .phase_load      (timing_close),
    .load_start      (load_start),
    .load_first_index(load_first_index),
    .in_valid        (raw_load_valid),
    .in_sample       (raw_load_sample),
    .in_last         (raw_load_last),
    .out_valid       (load_valid),
    .out_i           (load_i),
    .out_q           (load_q),
    .out_last        (load_last)
  );

  // quiet macro model
  defparam u_sample_buffer.u_sbuf0.u_macro.VERBOSE = 0;
  defparam u_sample_buffer.u_sbuf1.u_macro.VERBOSE = 0;

  // sample source
  logic [23:0] stimulus [0:65535];
  int          stimulus_length;
  int          sample_number;
  int          beat_number;
  logic [23:0] current_word;

  function automatic logic [23:0] source_word(int number);
    if (test_name == "fifo") begin
      return 24'(number);
    end
    return number < stimulus_length ? stimulus[number] : 24'h000000;
  endfunction

  // beats change a quarter period after each edge, so every edge samples mid-beat.
  initial begin
    beat_number   = beat_on_fall ? 1 : 0;
    sample_number = 0;
  end

  always @(rx_fclk) begin
    #5.58;
    if (beat_number % 4 == 0) begin
      current_word = source_word(sample_number);
      sample_number++;
    end
    case (beat_number % 4)
      0:       rx_data <= current_word[23:18];
      1:       rx_data <= current_word[17:12];
      2:       rx_data <= current_word[11:6];
      default: rx_data <= current_word[5:0];
    endcase
    rx_frame <= beat_number % 4 == 0;
    beat_number++;
  end

  // cycle count and checks
  longint cycle = 0;
  int     failures = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string text);
    if (condition) begin
      $display("PASS %s", text);
    end else begin
      $display("FAIL %s", text);
      failures++;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // a counting pattern must come out in order, and a reset may only skip forward.
  logic [23:0] last_read;
  bit          have_read;
  int          backward_reads;
  int          gaps;
  int          restart_count;
  int          overflow_count;
  int          reads;

  always @(posedge core_clk) begin
    if (test_name == "fifo") begin
      if (fifo_valid) begin
        if (have_read && fifo_sample != last_read + 24'd1) begin
          if (fifo_sample <= last_read) begin
            backward_reads++;
          end else begin
            gaps++;
          end
          $display("fifo skips from %06x to %06x at cycle %0d", last_read, fifo_sample, cycle);
        end
        last_read <= fifo_sample;
        have_read <= 1'b1;
        reads++;
      end
      if (fifo_restart) begin
        restart_count++;
      end
      if (fifo_overflow) begin
        overflow_count++;
      end
    end
  end

  task automatic run_fifo_test();
    int gaps_before;
    int reads_before;

    wait_cycles(20);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    wait_cycles(2000);
    check(reads > 500 && backward_reads == 0 && gaps == 0, $sformatf("fifo in order across clocks (%0d reads)", reads));
    check(restart_count == 0, "no restart marker after power-up reset");

    // rx reset alone in mid-traffic
    gaps_before = gaps;
    #3.1;
    rx_rst_n = 1'b0;
    #40;
    rx_rst_n = 1'b1;
    wait_cycles(1000);
    check(restart_count == 1, $sformatf("rx reset alone gives one restart marker (%0d)", restart_count));
    check(backward_reads == 0 && gaps == gaps_before + 1, "rx reset alone: no stale sample, one skip forward");

    // core reset alone in mid-traffic
    gaps_before  = gaps;
    reads_before = reads;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    wait_cycles(3);
    core_rst_n <= 1'b1;
    wait_cycles(1000);
    check(restart_count == 1, "core reset alone gives no restart marker");
    check(backward_reads == 0 && gaps == gaps_before + 1 && reads > reads_before + 200,
          "core reset alone: no stale sample, one skip forward, reads resume");

    // a one-cycle core reset still clears both sides
    gaps_before = gaps;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_cycles(600);
    check(backward_reads == 0 && gaps == gaps_before + 1, "one-cycle core reset: no stale sample");
    check(overflow_count == 0, "no overflow at full rate");
  endtask

  // acquisition, with frame_ctrl's part played here
  int          out_file;
  int          event_file;
  int          ring_file;
  int          decimator_in_file;
  int          decimator_out_file;
  int          load_in_file;
  int          load_out_file;
  bit          recording;
  bit          ring_recording;
  bit          timing_started;
  longint      last_lag_cycle;
  longint      lag_cycle_of [1024];
  logic [9:0]  last_lag_index;
  bit          closed;
  longint      closing_lag_cycle;
  longint      last_decimated_cycle;
  longint      load_started_cycle;
  longint      first_load_valid_cycle;
  int          loads_done;
  int          overruns;

  int rise_frames;
  int fall_frames;

  always @(posedge rx_fclk) begin
    if (u_rx_capture.sample_valid === 1'b0 && u_rx_capture.beat_frame[1] === 1'b1) begin
      rise_frames++;
    end
    if (u_rx_capture.sample_valid === 1'b0 && u_rx_capture.beat_frame[0] === 1'b1) begin
      fall_frames++;
    end
  end

  always @(posedge core_clk) begin
    if (test_name == "acquire") begin
      if (recording && fifo_valid) begin
        $fdisplay(out_file, "%06x", fifo_sample);
        $fdisplay(decimator_in_file, "%06x", fifo_sample);
      end
      if (dec_valid) begin
        last_decimated_cycle = cycle;
      end
      if (recording && dec_valid) begin
        $fdisplay(decimator_out_file, "%04x %04x", dec_i, dec_q);
      end
      if (ring_recording && dec_valid) begin
        $fdisplay(ring_file, "%04x%04x", dec_i, dec_q);
      end
      if (lag_valid) begin
        lag_cycle_of[ring_wr_index] = cycle;
        last_lag_cycle = cycle;
        last_lag_index = ring_wr_index;
        if (detect_hit === 1'b0 && u_sync_timing.state == u_sync_timing.SEARCH && !timing_started) begin
          timing_started = 1'b1;
          $fdisplay(event_file, "timing_start %03x", ring_wr_index);
        end
      end
      if (detect_hit) begin
        $fdisplay(event_file, "hit %03x", detect_index);
        $fdisplay(event_file, "hit_after %0d", cycle - lag_cycle_of[10'(detect_index + 10'd2)]);
      end
      if (timing_strobe) begin
        closing_lag_cycle = last_decimated_cycle;
        $fdisplay(event_file, "strobe_latency %0d", cycle - last_decimated_cycle);
        $fdisplay(event_file, "close_sample %03x", 10'(ring_wr_index + 10'd1));
      end
      if (timing_close) begin
        $fdisplay(event_file, "close_latency %0d", cycle - closing_lag_cycle);
        $fdisplay(event_file, "close %03x %04x", timing_index, timing_phase_step);
        $fdisplay(event_file, "peak %04x", timing_gamma_peak);
        closed = 1'b1;
      end
      if (load_start) begin
        load_started_cycle     = cycle;
        first_load_valid_cycle = 0;
      end
      if (raw_load_valid) begin
        $fdisplay(load_in_file, "%08x", raw_load_sample);
        if (first_load_valid_cycle == 0) begin
          first_load_valid_cycle = cycle;
          $fdisplay(event_file, "load_first %0d", cycle - load_started_cycle);
        end
        if (raw_load_last) begin
          $fdisplay(event_file, "load_length %0d", cycle - first_load_valid_cycle + 1);
        end
      end
      if (load_valid) begin
        $fdisplay(load_out_file, "%04x %04x", load_i, load_q);
        if (load_last) begin
          loads_done++;
        end
      end
      if (load_overrun) begin
        overruns++;
      end
    end
  end

  task automatic start_load(input logic [9:0] first);
    // wait until all 512 samples are in the ring
    while (10'(ring_wr_index - first) < 10'd511 || 10'(ring_wr_index - first) > 10'd1000) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
    load_start       <= 1'b1;
    load_first_index <= first;
    @(posedge core_clk);
    load_start <= 1'b0;
  endtask

  task automatic run_acquire_test();
    int          rearm_at;
    logic [9:0]  first;

    // power-up with both resets, then no unknown control output
    wait_cycles(20);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    wait_cycles(8);
    check((^{capture_valid, fifo_valid, fifo_restart, fifo_overflow, dec_valid, lag_valid,
             ring_wr_index, ring_fill, load_busy, raw_load_valid, raw_load_last, load_overrun,
             detect_hit, detect_index, timing_close, timing_index, timing_phase_step,
             timing_gamma_peak, timing_strobe, load_valid, load_last}) !== 1'bx,
          "no unknown control output after reset");

    // rx reset alone, then core reset alone, in the noise before the frame
    wait_cycles(1500);
    #2.3;
    rx_rst_n = 1'b0;
    #60;
    rx_rst_n = 1'b1;
    @(posedge fifo_restart);
    check(1'b1, "rx reset alone raised the restart marker");
    wait_cycles(800);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    wait_cycles(4);
    core_rst_n <= 1'b1;
    recording  = 1'b1;

    // rearm once the chain has settled, as frame_ctrl does after a restart
    wait_cycles(400);
    @(posedge core_clk);
    ring_rearm     <= 1'b1;
    ring_recording <= 1'b1;
    @(posedge core_clk);
    ring_rearm <= 1'b0;

    // wait for the close, then load the preamble and the first data symbol
    while (!closed) begin
      @(posedge core_clk);
      if (cycle > 200000) begin
        check(1'b0, "timing search closed");
        return;
      end
    end
    first = timing_index;
    start_load(first);
    while (loads_done < 1) @(posedge core_clk);
    start_load(first + 10'd576);
    while (loads_done < 2) @(posedge core_clk);
    wait_cycles(20);
    check(overruns == 0, "no load refused while in range");

    // a load whose last samples are not written yet is refused
    @(posedge core_clk);
    load_start       <= 1'b1;
    load_first_index <= ring_wr_index - 10'd100;
    @(posedge core_clk);
    load_start <= 1'b0;
    wait_cycles(3);
    check(overruns == 1 && !load_busy, "load of unwritten samples refused");

    // a load whose first sample is about to be overwritten is refused
    @(posedge core_clk);
    load_start       <= 1'b1;
    load_first_index <= ring_wr_index + 10'd1;
    @(posedge core_clk);
    load_start <= 1'b0;
    wait_cycles(3);
    check(overruns == 2 && !load_busy, "load of samples about to be overwritten refused");
    check(rise_frames > 0 && fall_frames == 0 || fall_frames > 0 && rise_frames == 0,
          $sformatf("beat 0 always on the %s edge", fall_frames > 0 ? "falling" : "rising"));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "acquire";
    end
    if (!$value$plusargs("build=%s", build_dir)) begin
      build_dir = ".";
    end
    beat_on_fall = $test$plusargs("fall");

    if (test_name == "fifo") begin
      run_fifo_test();
    end else begin
      stimulus_length = 0;
      $readmemh({build_dir, "/stimulus.hex"}, stimulus);
      while (stimulus_length < 65536 && stimulus[stimulus_length] !== 24'hxxxxxx) begin
        stimulus_length++;
      end
      out_file           = $fopen({build_dir, "/fifo_out.txt"}, "w");
      decimator_in_file  = $fopen({build_dir, "/decimator_in.txt"}, "w");
      decimator_out_file = $fopen({build_dir, "/decimator_out.txt"}, "w");
      ring_file          = $fopen({build_dir, "/ring.txt"}, "w");
      event_file         = $fopen({build_dir, "/events.txt"}, "w");
      load_in_file       = $fopen({build_dir, "/load_in.txt"}, "w");
      load_out_file      = $fopen({build_dir, "/load_out.txt"}, "w");
      $fdisplay(event_file, "threshold %08x", detect_threshold);
      run_acquire_test();
      $fclose(out_file);
      $fclose(decimator_in_file);
      $fclose(decimator_out_file);
      $fclose(ring_file);
      $fclose(event_file);
      $fclose(load_in_file);
      $fclose(load_out_file);
    end
    $display("RESULT %s (%0d failures)", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

endmodule
