`timescale 1ns / 1ps

module chan_est_tb;

  localparam int MAX_PAIRS    = 64;
  localparam int MAX_COMMANDS = 2048;
  localparam int MAX_WORDS    = 65536;
  localparam int KIND_PAIR    = 1;
  localparam int KIND_SLOT    = 2;
  localparam int KIND_IDLE    = 3;
  localparam int KIND_RESET   = 4;

  logic        clk;
  logic        rst_n;
  logic        pair_start;
  logic [6:0]  cell_id;
  logic [1:0]  segment;
  logic [2:0]  offset;
  logic [4:0]  exponent_a;
  logic [4:0]  exponent_b;
  logic [7:0]  symbol_index;
  logic        slot_req_valid;
  logic        slot_req_ready;
  logic [3:0]  slot_req_subchannel;
  logic        slot_req_qam16;
  logic        slot_req_keep;
  logic        slot_req_from_kept;
  logic        busy;
  logic        chan_rd_en;
  logic [8:0]  chan_rd_addr;
  logic [31:0] chan_rd_data;
  logic        chan_wr_en;
  logic [8:0]  chan_wr_addr;
  logic [31:0] chan_wr_data;
  logic        tone_rd_en;
  logic [8:0]  tone_rd_addr;
  logic [31:0] tone_rd_data;
  logic        soft_valid;
  logic        soft_ready;
  logic [15:0] soft_data;
  logic        soft_qam16;
  logic        soft_slot_end;

  chan_est dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pair_start         (pair_start),
    .cell_id            (cell_id),
    .segment            (segment),
    .offset             (offset),
    .exponent_a         (exponent_a),
    .exponent_b         (exponent_b),
    .symbol_index       (symbol_index),
    .slot_req_valid     (slot_req_valid),
    .slot_req_ready     (slot_req_ready),
    .slot_req_subchannel(slot_req_subchannel),
    .slot_req_qam16     (slot_req_qam16),
    .slot_req_keep      (slot_req_keep),
    .slot_req_from_kept (slot_req_from_kept),
    .busy               (busy),
    .chan_rd_en         (chan_rd_en),
    .chan_rd_addr       (chan_rd_addr),
    .chan_rd_data       (chan_rd_data),
    .chan_wr_en         (chan_wr_en),
    .chan_wr_addr       (chan_wr_addr),
    .chan_wr_data       (chan_wr_data),
    .tone_rd_en         (tone_rd_en),
    .tone_rd_addr       (tone_rd_addr),
    .tone_rd_data       (tone_rd_data),
    .soft_valid         (soft_valid),
    .soft_ready         (soft_ready),
    .soft_data          (soft_data),
    .soft_qam16         (soft_qam16),
    .soft_slot_end      (soft_slot_end)
  );

  initial clk = 1'b0;
  always #6.667 clk = !clk;

  // stimulus and expectations from chan_est_ref.py
  logic [47:0] commands        [MAX_COMMANDS];
  logic [31:0] memory_a        [MAX_PAIRS * 512];
  logic [31:0] memory_b        [MAX_PAIRS * 512];
  logic [17:0] expected        [MAX_WORDS];
  logic [31:0] expected_memory [MAX_PAIRS * 512];
  logic [3:0]  memory_check    [MAX_PAIRS];
  logic [31:0] sizes           [4];

  // u_chan_mem behind the top's request register, read data three cycles after the request
  logic [31:0] chan_memory [512];
  logic        top_rd_en;
  logic [8:0]  top_rd_addr;
  logic        top_wr_en;
  logic [8:0]  top_wr_addr;
  logic [31:0] top_wr_data;
  logic [31:0] chan_macro_out;
  logic        chan_pending;
  int          collisions;

  always @(posedge clk) begin
    if (top_rd_en && top_wr_en && (top_rd_addr == top_wr_addr)) begin
      collisions = collisions + 1;
    end
    if (top_rd_en) begin
      chan_macro_out <= chan_memory[top_rd_addr];
    end
    if (top_wr_en) begin
      chan_memory[top_wr_addr] <= top_wr_data;
    end
    chan_pending <= top_rd_en;
    if (chan_pending) begin
      chan_rd_data <= chan_macro_out;
    end
    top_rd_en   <= chan_rd_en;
    top_rd_addr <= chan_rd_addr;
    top_wr_en   <= chan_wr_en;
    top_wr_addr <= chan_wr_addr;
    top_wr_data <= chan_wr_data;
  end

  // fft tone port, read data two cycles after the request
  logic [31:0] tone_memory [512];
  logic [31:0] tone_macro_out;
  logic        tone_pending;

  always @(posedge clk) begin
    if (tone_rd_en) begin
      tone_macro_out <= tone_memory[tone_rd_addr];
    end
    tone_pending <= tone_rd_en;
    if (tone_pending) begin
      tone_rd_data <= tone_macro_out;
    end
  end

  // soft_ready patterns
  int   ready_mode;
  int   stall_left;
  int   random_state;

  function automatic int next_random();
    random_state = random_state * 1103515245 + 12345;
    return (random_state >>> 8) & 32'hffff;
  endfunction

  always @(posedge clk) begin
    case (ready_mode)
      0: soft_ready <= 1'b1;
      1: soft_ready <= next_random() % 2 == 0;
      2: begin
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          soft_ready <= 1'b0;
        end else begin
          if (next_random() % 40 == 0) begin
            stall_left = 20 + next_random() % 200;
          end
          soft_ready <= 1'b1;
        end
      end
      default: soft_ready <= next_random() % 4 == 0;
    endcase
  end

  // output check
  int expect_index;
  int accepted_words;
  int mismatches;
  int words_seen;
  int slot_ends;
  int last_end_cycle;
  int cycle;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && soft_valid && soft_ready) begin
      words_seen = words_seen + 1;
      if ({soft_slot_end, soft_qam16, soft_data} !== expected[expect_index]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 10) begin
          $display("mismatch at word %0d: got %05x expected %05x", expect_index,
                   {soft_slot_end, soft_qam16, soft_data}, expected[expect_index]);
        end
      end
      expect_index = expect_index + 1;
      if (soft_slot_end) begin
        slot_ends = slot_ends + 1;
        last_end_cycle = cycle;
      end
    end
  end

  // outputs quiet from the second cycle of a reset on
  int reset_faults;
  int reset_cycles;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles = 0;
    end else begin
      reset_cycles = reset_cycles + 1;
      if (reset_cycles >= 2 && (soft_valid || slot_req_ready || chan_wr_en || chan_rd_en || tone_rd_en || busy)) begin
        reset_faults = reset_faults + 1;
      end
    end
  end

  // command player
  string vectors;
  int    command_index;
  int    pair_index;
  int    memory_faults;
  int    pair_had_reset;
  int    first_accept_cycle;
  int    row_start;
  int    prepass_start;
  int    prepass_cycles;
  int    previous_accept;

  task automatic check_memory(input int pair);
    if (pair >= 0 && memory_check[pair] == 4'd1 && pair_had_reset == 0) begin
      for (int address = 0; address < 512; address++) begin
        if (chan_memory[address] !== expected_memory[pair * 512 + address]) begin
          memory_faults = memory_faults + 1;
          if (memory_faults <= 5) begin
            $display("memory mismatch pair %0d address %0d: %08x expected %08x", pair, address,
                     chan_memory[address], expected_memory[pair * 512 + address]);
          end
        end
      end
    end
  endtask

  task automatic wait_idle();
    @(posedge clk);
    while (busy || soft_valid) begin
      @(posedge clk);
    end
  endtask

  initial begin
    logic [47:0] command;
    int          kind;
    int          gap;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/eq/vectors";
    end
    $readmemh({vectors, "/sizes.hex"}, sizes);
    $readmemh({vectors, "/commands.hex"}, commands, 0, sizes[0] - 1);
    $readmemh({vectors, "/memory_a.hex"}, memory_a, 0, sizes[1] - 1);
    $readmemh({vectors, "/memory_b.hex"}, memory_b, 0, sizes[1] - 1);
    $readmemh({vectors, "/expected_memory.hex"}, expected_memory, 0, sizes[1] - 1);
    if (sizes[2] > 0) begin
      $readmemh({vectors, "/expected.hex"}, expected, 0, sizes[2] - 1);
    end
    $readmemh({vectors, "/memory_check.hex"}, memory_check, 0, sizes[3] - 1);

    random_state   = 7;
    ready_mode     = 0;
    stall_left     = 0;
    collisions     = 0;
    expect_index   = 0;
    accepted_words = 0;
    mismatches     = 0;
    words_seen     = 0;
    slot_ends      = 0;
    cycle          = 0;
    reset_faults   = 0;
    reset_cycles   = 0;
    memory_faults  = 0;
    pair_index     = -1;
    pair_had_reset = 0;
    previous_accept = -1;
    rst_n               = 1'b0;
    pair_start          = 1'b0;
    slot_req_valid      = 1'b0;
    slot_req_subchannel = '0;
    slot_req_qam16      = 1'b0;
    slot_req_keep       = 1'b0;
    slot_req_from_kept  = 1'b0;
    cell_id             = '0;
    segment             = '0;
    offset              = '0;
    exponent_a          = '0;
    exponent_b          = '0;
    symbol_index        = '0;
    top_rd_en           = 1'b0;
    top_wr_en           = 1'b0;
    chan_pending        = 1'b0;
    tone_pending        = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    command_index = 0;
    forever begin
      command = commands[command_index];
      command_index = command_index + 1;
      kind = int'(command[47:44]);
      if (kind == 0) begin
        break;
      end

      if (kind == KIND_PAIR) begin
        wait_idle();
        check_memory(pair_index);
        pair_index = pair_index + 1;
        pair_had_reset = 0;
        for (int address = 0; address < 512; address++) begin
          chan_memory[address] = memory_a[pair_index * 512 + address];
          tone_memory[address] = memory_b[pair_index * 512 + address];
        end
        cell_id      <= command[6:0];
        segment      <= command[8:7];
        offset       <= command[11:9];
        exponent_a   <= command[16:12];
        exponent_b   <= command[21:17];
        symbol_index <= command[29:22];
        pair_start   <= 1'b1;
        @(posedge clk);
        pair_start <= 1'b0;
        prepass_start = cycle;
        @(posedge clk);
        while (!slot_req_ready) begin
          @(posedge clk);
        end
        prepass_cycles = cycle - prepass_start;
        row_start = -1;
      end else if (kind == KIND_SLOT) begin
        gap = int'(command[15:12]);
        repeat (gap) @(posedge clk);
        ready_mode = int'(command[9:8]);
        slot_req_subchannel <= command[3:0];
        slot_req_qam16      <= command[4];
        slot_req_keep       <= command[5];
        slot_req_from_kept  <= command[6];
        slot_req_valid      <= 1'b1;
        @(posedge clk);
        while (!slot_req_ready) begin
          @(posedge clk);
        end
        if (row_start < 0) begin
          row_start = cycle;
        end
        if (pair_index == 3) begin
          if (previous_accept >= 0) begin
            $display("FIGURE slot_interval %0d cycles before a %s slot", cycle - previous_accept,
                     command[6] ? "from-kept" : (command[5] ? "keep" : "normal"));
          end
          previous_accept = cycle;
        end
        if (!command[5]) begin
          accepted_words = accepted_words + 48;
        end
        slot_req_valid <= 1'b0;
      end else if (kind == KIND_IDLE) begin
        wait_idle();
      end else if (kind == KIND_RESET) begin
        repeat (int'(command[7:0]) * 7) @(posedge clk);
        rst_n <= 1'b0;
        repeat (int'(command[7:0])) @(posedge clk);
        rst_n <= 1'b1;
        expect_index = accepted_words;
        pair_had_reset = 1;
        // the next command, a pair start, falls in the first cycle after reset
        if (commands[command_index][47:44] == 48'(KIND_PAIR)) begin
          command = commands[command_index];
          command_index = command_index + 1;
          pair_index = pair_index + 1;
          pair_had_reset = 0;
          for (int address = 0; address < 512; address++) begin
            chan_memory[address] = memory_a[pair_index * 512 + address];
            tone_memory[address] = memory_b[pair_index * 512 + address];
          end
          cell_id      <= command[6:0];
          segment      <= command[8:7];
          offset       <= command[11:9];
          exponent_a   <= command[16:12];
          exponent_b   <= command[21:17];
          symbol_index <= command[29:22];
          pair_start   <= 1'b1;
          @(posedge clk);
          pair_start <= 1'b0;
          @(posedge clk);
          while (!slot_req_ready) begin
            @(posedge clk);
          end
          row_start = -1;
        end
      end

      // the first two rows are timed from the first request to the last soft word
      if (kind == KIND_SLOT && pair_index < 2 && commands[command_index][47:44] != 48'(KIND_SLOT)) begin
        wait_idle();
        $display("FIGURE row%0d_cycles %0d for 15 slots, prepass %0d cycles", pair_index,
                 last_end_cycle - row_start, prepass_cycles);
      end
    end

    wait_idle();
    check_memory(pair_index);
    repeat (10) @(posedge clk);

    $display("words %0d of %0d, slots %0d, mismatches %0d, memory faults %0d, collisions %0d, reset faults %0d",
             words_seen, accepted_words, slot_ends, mismatches, memory_faults, collisions, reset_faults);
    if (mismatches == 0 && memory_faults == 0 && collisions == 0 && reset_faults == 0 && expect_index == accepted_words) begin
      $display("PASS chan_est");
    end else begin
      $display("FAIL chan_est");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL chan_est timeout");
    $finish;
  end

endmodule
