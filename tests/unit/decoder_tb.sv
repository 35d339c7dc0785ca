`timescale 1ns/1ps

module decoder_tb;

  localparam int MAX_SETUPS = 256;
  localparam int MAX_BEATS  = 65536;
  localparam int MAX_PAIRS  = 65536;
  localparam int MAX_BYTES  = 8192;
  localparam int TIMEOUT    = 2000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.6665 clk = !clk;

  // deinterleaver side
  logic        block_start;
  logic        block_ready;
  logic [11:0] block_coded_bits;
  logic        block_qam16;
  logic [2:0]  block_repetition;
  logic        soft_valid;
  logic        soft_ready;
  logic [15:0] soft_data;
  logic        soft_qam16;

  // between the units
  logic        dint_valid;
  logic        dint_ready;
  logic [7:0]  dint_soft;
  logic        dint_block_start;
  logic        dint_block_end;
  logic [11:0] dint_coded_bits;

  // decoded bytes
  logic        decoder_busy;
  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        byte_block_last;

  deinterleaver u_deinterleaver (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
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
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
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

  // vectors from decoder_ref.py
  logic [15:0] setups [MAX_SETUPS];
  logic [16:0] beats [MAX_BEATS];
  logic [9:0]  pairs [MAX_PAIRS];
  logic [8:0]  bytes [MAX_BYTES];
  logic [31:0] sizes [4];

  int  setup_count;
  int  beat_count;
  int  pair_count;
  int  byte_count;
  int  setup_index;
  int  beat_index;
  int  pair_index;
  int  byte_index;
  int  block_index;
  int  cycle;
  int  errors;
  int  checks;
  bit  traffic;
  bit  full_rate;
  bit  reset_test;
  int  first_accept_cycle;
  int  last_accept_cycle;
  int  block_first_pair [MAX_SETUPS];
  int  block_last_byte [MAX_SETUPS];
  int  pair_block;
  int  stall_from;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // block setups, offered from the first cycle of traffic
  always @(posedge clk) begin
    int next;
    if (!rst_n || !traffic) begin
      block_start <= 1'b0;
    end else begin
      next = setup_index;
      if (block_start && block_ready) begin
        if (setup_index == 0) begin
          first_accept_cycle <= cycle;
        end
        last_accept_cycle <= cycle;
        next = setup_index + 1;
        setup_index <= next;
      end
      if (next < setup_count) begin
        block_start <= 1'b1;
        {block_repetition, block_qam16, block_coded_bits} <= setups[next];
      end else begin
        block_start <= 1'b0;
      end
    end
  end

  // soft values with random gaps
  always @(posedge clk) begin
    int next;
    if (!rst_n || !traffic) begin
      soft_valid <= 1'b0;
    end else begin
      next = beat_index;
      if (soft_valid && soft_ready) begin
        next = beat_index + 1;
        beat_index <= next;
      end
      if (soft_valid && !soft_ready) begin
        soft_valid <= 1'b1;
      end else if (next < beat_count && (full_rate || ($urandom % 4) != 0)) begin
        soft_valid <= 1'b1;
        {soft_qam16, soft_data} <= beats[next];
      end else begin
        soft_valid <= 1'b0;
      end
    end
  end

  // byte sink with random stalls
  always @(posedge clk) begin
    if (!rst_n || !traffic) begin
      byte_ready <= 1'b0;
    end else begin
      byte_ready <= full_rate || (($urandom % 3) != 0 && (cycle < stall_from || cycle >= stall_from + 6000));
    end
  end

  // pairs into the decoder
  always @(posedge clk) begin
    if (rst_n && traffic && dint_valid && dint_ready) begin
      checks = checks + 1;
      if (pair_index >= pair_count || {dint_block_start, dint_block_end, dint_soft} !== pairs[pair_index]) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("ERROR pair %0d: got %b %b %h, expected %h", pair_index, dint_block_start, dint_block_end,
                   dint_soft, pairs[pair_index]);
        end
      end
      if (dint_block_start) begin
        block_first_pair[pair_block] <= cycle;
        pair_block <= pair_block + 1;
      end
      pair_index <= pair_index + 1;
    end
  end

  // decoded bytes
  always @(posedge clk) begin
    if (rst_n && traffic && byte_valid && byte_ready) begin
      checks = checks + 1;
      if (byte_index >= byte_count || {byte_block_last, byte_data} !== bytes[byte_index]) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("ERROR byte %0d: got %b %h, expected %h", byte_index, byte_block_last, byte_data,
                   bytes[byte_index]);
        end
      end
      if (!decoder_busy) begin
        errors = errors + 1;
        $display("ERROR busy low with byte %0d on the output", byte_index);
      end
      if (byte_block_last) begin
        block_last_byte[block_index] <= cycle;
        block_index <= block_index + 1;
      end
      byte_index <= byte_index + 1;
    end
  end

  task automatic restart_indexes();
    setup_index = 0;
    beat_index  = 0;
    pair_index  = 0;
    byte_index  = 0;
    block_index = 0;
    pair_block  = 0;
  endtask

  // every ready and valid must be low in reset
  task automatic check_quiet(input string moment);
    if (block_ready || soft_ready || dint_valid || dint_ready || byte_valid || decoder_busy) begin
      errors = errors + 1;
      $display("ERROR %s: block_ready %b soft_ready %b dint_valid %b dint_ready %b byte_valid %b busy %b", moment,
               block_ready, soft_ready, dint_valid, dint_ready, byte_valid, decoder_busy);
    end
  endtask

  task automatic run_pass(input int stop_at_pair);
    int start;
    start = cycle;
    traffic = 1'b1;
    while (byte_index < byte_count && cycle - start < TIMEOUT) begin
      @(posedge clk);
      if (stop_at_pair > 0 && pair_index >= stop_at_pair) begin
        break;
      end
    end
    if (stop_at_pair == 0 && byte_index < byte_count) begin
      errors = errors + 1;
      $display("ERROR timeout with %0d of %0d bytes and %0d of %0d pairs", byte_index, byte_count,
               pair_index, pair_count);
    end
  endtask

  initial begin
    string folder;
    int    total;
    int    longest;
    int    interval;

    errors     = 0;
    checks     = 0;
    cycle      = 0;
    traffic    = 1'b0;
    stall_from = -6000;
    full_rate  = $test$plusargs("full_rate");
    reset_test = $test$plusargs("reset_test");
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "./";
    end
    $readmemh({folder, "sizes.hex"}, sizes);
    $readmemh({folder, "setups.hex"}, setups);
    $readmemh({folder, "beats.hex"}, beats);
    $readmemh({folder, "pairs.hex"}, pairs);
    $readmemh({folder, "bytes.hex"}, bytes);
    setup_count = sizes[0];
    beat_count  = sizes[1];
    pair_count  = sizes[2];
    byte_count  = sizes[3];
    restart_indexes();

    repeat (4) @(posedge clk);
    #1 check_quiet("in reset");
    @(negedge clk);
    rst_n = 1'b1;

    // reset in mid-traffic, then the whole set from the first cycle after it
    if (reset_test) begin
      run_pass(pair_count / 3 + 17);
      @(negedge clk);
      rst_n   = 1'b0;
      traffic = 1'b0;
      repeat (2) @(posedge clk);
      #1 check_quiet("reset in mid-traffic");
      @(negedge clk);
      rst_n = 1'b1;
      restart_indexes();
      $display("FIGURE reset_after_cycles %0d", cycle);
    end

    // a long stall of the byte sink part way through
    if (!full_rate) begin
      stall_from = cycle + 9000;
    end
    run_pass(0);

    // figures
    total   = 0;
    longest = 0;
    for (int block = 0; block < block_index; block++) begin
      total = block_last_byte[block] - block_first_pair[block];
      if (total > longest) begin
        longest = total;
      end
    end
    interval = 0;
    for (int block = 1; block < block_index; block++) begin
      if (block_first_pair[block] - block_first_pair[block - 1] > interval) begin
        interval = block_first_pair[block] - block_first_pair[block - 1];
      end
    end
    $display("FIGURE longest_block_interval %0d", interval);
    $display("FIGURE blocks %0d", block_index);
    $display("FIGURE longest_first_pair_to_last_byte %0d", longest);
    $display("FIGURE first_setup_to_last_byte %0d", block_last_byte[block_index - 1] - first_accept_cycle);
    $display("FIGURE first_setup_to_last_setup %0d", last_accept_cycle - first_accept_cycle);
    repeat (20) @(posedge clk);
    if (decoder_busy || block_ready !== 1'b1) begin
      errors = errors + 1;
      $display("ERROR not idle at the end: busy %b block_ready %b", decoder_busy, block_ready);
    end
    $display("FIGURE checks %0d", checks);
    if (errors == 0 && pair_index == pair_count && byte_index == byte_count) begin
      $display("RESULT pass");
    end else begin
      $display("RESULT fail with %0d errors", errors);
    end
    $finish;
  end

endmodule
