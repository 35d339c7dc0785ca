`timescale 1ns / 1ps

module fft512_tb;

  localparam real PERIOD = 13.333;
  localparam int POINTS = 512;
  localparam int MAX_CASES = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        in_last = 1'b0;
  logic        park = 1'b0;
  logic        busy;
  logic        done;
  logic [4:0]  exponent;
  logic        tone_rd_en = 1'b0;
  logic [8:0]  tone_rd_addr = '0;
  logic [31:0] tone_rd_data;
  logic        park_wr_en;
  logic [8:0]  park_wr_addr;
  logic [31:0] park_wr_data;

  fft512 dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_last     (in_last),
    .park        (park),
    .busy        (busy),
    .done        (done),
    .exponent    (exponent),
    .tone_rd_en  (tone_rd_en),
    .tone_rd_addr(tone_rd_addr),
    .tone_rd_data(tone_rd_data),
    .park_wr_en  (park_wr_en),
    .park_wr_addr(park_wr_addr),
    .park_wr_data(park_wr_data)
  );

  always #(PERIOD / 2.0) clk = !clk;

  logic [31:0] input_words [MAX_CASES * POINTS];
  logic [31:0] expected_words [MAX_CASES * POINTS];
  int          park_setting [MAX_CASES];
  int          gap_setting [MAX_CASES];
  int          reset_setting [MAX_CASES];
  int          exponent_setting [MAX_CASES];
  int          case_count;
  int          errors = 0;
  longint      cycle = 0;
  longint      done_cycle;
  int          done_count = 0;
  int          park_count [POINTS];
  longint      park_first;
  longint      park_last;
  logic [31:0] park_words [POINTS];
  logic [31:0] tone_words [POINTS];
  int          tone_count;
  logic        tone_pending [2] = '{1'b0, 1'b0};
  logic [8:0]  tone_address [2];
  logic        busy_before = 1'b0;
  logic        done_before = 1'b0;
  logic        reset_before = 1'b0;
  int          output_file;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // checks at every edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    busy_before  <= busy;
    done_before  <= done;
    reset_before <= rst_n;

    if (!reset_before && (busy || done || park_wr_en)) begin
      fail("busy, done or park write just after reset");
    end

    if (rst_n && reset_before) begin
      if (done && done_before) begin
        fail("done held for two cycles");
      end
      if (done != (busy_before && !busy)) begin
        fail("busy and done disagree");
      end
      if (done) begin
        done_cycle <= cycle - 1;
        done_count <= done_count + 1;
      end
    end

    if (dut.u_fft_mem.p0_en && dut.u_fft_mem.p1_en && dut.u_fft_mem.p0_addr == dut.u_fft_mem.p1_addr) begin
      fail($sformatf("read and write of address %0d in one cycle", dut.u_fft_mem.p0_addr));
    end

    if (park_wr_en) begin
      if (park_first < 0) begin
        park_first <= cycle - 1;
      end
      park_last <= cycle - 1;
      park_count[park_wr_addr] <= park_count[park_wr_addr] + 1;
      park_words[park_wr_addr] <= park_wr_data;
    end

    // tone data returns two cycles after the request registers
    if (tone_pending[1]) begin
      tone_words[tone_address[1]] <= tone_rd_data;
      tone_count <= tone_count + 1;
    end
    tone_pending[1] <= tone_pending[0];
    tone_address[1] <= tone_address[0];
    tone_pending[0] <= tone_rd_en;
    tone_address[0] <= tone_rd_addr;

    if (tone_rd_en && busy) begin
      fail("tone read while busy");
    end
  end

  // stimulus changes 1 ns after the edge, clear of the memory model's sampling
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic load(input int index, output longint last_cycle);
    for (int n = 0; n < POINTS; n++) begin
      int gap;
      case (gap_setting[index])
        0:       gap = 0;
        1:       gap = $urandom_range(0, 3);
        default: gap = (n % 5 < 2) ? 13 : 12;
      endcase
      if (n == 0) begin
        gap = 0;
      end
      repeat (gap) begin
        in_valid = 1'b0;
        park     = 1'($urandom_range(0, 1));
        next_cycle();
      end
      in_valid = 1'b1;
      in_i     = input_words[index * POINTS + n][31:16];
      in_q     = input_words[index * POINTS + n][15:0];
      in_last  = n == POINTS - 1;
      park     = (n == 0) ? park_setting[index] != 0 : park_setting[index] == 0;
      next_cycle();
      if (n == 0 && !busy) begin
        fail("busy low after the first sample");
      end
    end
    last_cycle = cycle - 1;
    in_valid = 1'b0;
    in_last  = 1'b0;
  endtask

  task automatic read_tones(input int index, input logic [4:0] exponent_at_done);
    int order [POINTS];
    for (int k = 0; k < POINTS; k++) begin
      order[k] = k;
    end
    for (int k = POINTS - 1; k > 0; k--) begin
      int other;
      int swap;
      other = $urandom_range(0, k);
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end
    tone_count = 0;
    for (int k = 0; k < POINTS; k++) begin
      tone_rd_en   = 1'b1;
      tone_rd_addr = 9'(order[k]);
      next_cycle();
      if (k % 7 == 3) begin
        tone_rd_en = 1'b0;
        idle($urandom_range(1, 2));
      end
    end
    tone_rd_en = 1'b0;
    idle(4);
    if (tone_count != POINTS) begin
      fail($sformatf("%0d tone reads returned", tone_count));
    end
    if (exponent != exponent_at_done) begin
      fail("exponent changed while the spectrum was held");
    end
    for (int k = 0; k < POINTS; k++) begin
      if (tone_words[k] !== expected_words[index * POINTS + k]) begin
        fail($sformatf("case %0d bin %0d: %08x, expected %08x", index, k, tone_words[k], expected_words[index * POINTS + k]));
      end
    end
    $fwrite(output_file, "%0d %0d", index, exponent);
    for (int k = 0; k < POINTS; k++) begin
      $fwrite(output_file, " %08x", tone_words[k]);
    end
    $fwrite(output_file, "\n");
  endtask

  task automatic run_case(input int index);
    longint last_cycle;
    longint first_read;
    int     done_before_case;
    logic [4:0] exponent_at_done;

    for (int k = 0; k < POINTS; k++) begin
      park_count[k] = 0;
    end
    park_first = -1;
    done_before_case = done_count;
    load(index, last_cycle);

    // reset partway through the transform, the next load starts in the first cycle after it
    if (reset_setting[index] != 0) begin
      idle(900);
      rst_n = 1'b0;
      idle(2);
      rst_n = 1'b1;
      $display("case %0d: reset during the transform", index);
      return;
    end

    while (done_count == done_before_case) begin
      next_cycle();
      if (cycle - last_cycle > 4000) begin
        fail("no done");
        return;
      end
    end
    exponent_at_done = exponent;
    if (exponent !== 5'(exponent_setting[index])) begin
      fail($sformatf("case %0d exponent %0d, expected %0d", index, exponent, exponent_setting[index]));
    end

    for (int k = 0; k < POINTS; k++) begin
      if (park_setting[index] != 0) begin
        if (park_count[k] != 1 || park_words[k] !== expected_words[index * POINTS + k]) begin
          fail($sformatf("case %0d parked bin %0d written %0d times, last %08x", index, k, park_count[k], park_words[k]));
        end
      end else if (park_count[k] != 0) begin
        fail($sformatf("case %0d parked bin %0d without park", index, k));
      end
    end

    first_read = cycle;
    read_tones(index, exponent_at_done);
    $display("case %0d: last sample to done %0d cycles, exponent %0d", index, done_cycle - last_cycle, exponent_at_done);
    $display("FIGURE fft_transform_cycles %0d", done_cycle - last_cycle);
    if (park_setting[index] != 0) begin
      $display("case %0d: park writes from cycle %0d to %0d after the last sample", index, park_first - last_cycle, park_last - last_cycle);
    end
  endtask

  initial begin
    string directory;
    int    file;
    int    fields;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    file = $fopen({directory, "/cases.txt"}, "r");
    case_count = 0;
    fields = 4;
    while (fields == 4 && case_count < MAX_CASES) begin
      fields = $fscanf(file, "%d %d %d %d\n", park_setting[case_count], gap_setting[case_count],
                       reset_setting[case_count], exponent_setting[case_count]);
      if (fields == 4) begin
        case_count++;
      end
    end
    $fclose(file);
    $readmemh({directory, "/input.hex"}, input_words, 0, case_count * POINTS - 1);
    $readmemh({directory, "/expected.hex"}, expected_words, 0, case_count * POINTS - 1);
    output_file = $fopen({directory, "/output.txt"}, "w");

    idle(4);
    rst_n = 1'b1;
    idle(3);

    for (int index = 0; index < case_count; index++) begin
      run_case(index);
      if (reset_setting[index] == 0) begin
        idle($urandom_range(0, 5));
      end
    end

    $fclose(output_file);
    $display("%0d cases, %0d errors", case_count, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("FAIL: timeout");
    $finish;
  end

endmodule
