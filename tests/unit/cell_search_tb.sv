`timescale 1ns / 1ps

module cell_search_tb;

  parameter int LANES = 16;

  localparam int TIMEOUT = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        busy;
  logic        done;
  logic        search_rd_en;
  logic [8:0]  search_rd_addr;
  logic        chan_mem_rd_en = 1'b0;
  logic [8:0]  chan_mem_rd_addr = '0;
  logic [31:0] chan_rd_data;
  logic        table_wr_en = 1'b0;
  logic [9:0]  table_wr_addr = '0;
  logic [31:0] table_wr_data = '0;
  logic        table_wr_ready;
  logic [6:0]  best_preamble;
  logic [1:0]  best_segment;
  logic [2:0]  best_offset;
  logic [31:0] best_metric;
  logic [12:0] cycles;

  logic [31:0] table_words [1024];
  int          failures = 0;
  int          checks = 0;

  always #6.6667 clk = !clk;

  cell_search #(
    .LANES(LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .start         (start),
    .busy          (busy),
    .done          (done),
    .chan_rd_en    (search_rd_en),
    .chan_rd_addr  (search_rd_addr),
    .chan_rd_data  (chan_rd_data),
    .table_wr_en   (table_wr_en),
    .table_wr_addr (table_wr_addr),
    .table_wr_data (table_wr_data),
    .table_wr_ready(table_wr_ready),
    .best_preamble (best_preamble),
    .best_segment  (best_segment),
    .best_offset   (best_offset),
    .best_metric   (best_metric),
    .cycles        (cycles)
  );

  // the top level's register stage in front of u_chan_mem
  always_ff @(posedge clk) begin
    chan_mem_rd_en   <= search_rd_en;
    chan_mem_rd_addr <= search_rd_addr;
  end

  sram_512x32 u_chan_mem (
    .clk      (clk),
    .scan_mode(1'b0),
    .p0_en    (1'b0),
    .p0_we    (1'b0),
    .p0_mask  (4'h0),
    .p0_addr  (9'd0),
    .p0_wdata (32'd0),
    .p0_rdata (),
    .p1_en    (chan_mem_rd_en),
    .p1_addr  (chan_mem_rd_addr),
    .p1_rdata (chan_rd_data)
  );

  task automatic check(input string what, input longint actual, input longint expected);
    checks++;
    if (actual != expected) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d", what, actual, expected);
    end
  endtask

  // Inputs change 1 ns after an edge. A request stands for one cfg_clk cycle, two core
  // edges, and is granted when ready is high before the second.
  task automatic table_write(input logic [9:0] address, input logic [31:0] data);
    logic granted;
    table_wr_en   = 1'b1;
    table_wr_addr = address;
    table_wr_data = data;
    do begin
      @(posedge clk);
      #1;
      granted = table_wr_ready;
      @(posedge clk);
      #1;
    end while (!granted);
    table_wr_en = 1'b0;
  endtask

  // one search with its handshake checks
  task automatic run_search(input string name, input int preamble, input int segment,
                            input int offset, input longint metric, input int length);
    int waited;
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    check({name, " busy after start"}, busy, 1);
    check({name, " ready low while busy"}, table_wr_ready, 0);
    waited = 0;
    while (!done && waited < TIMEOUT) begin
      @(posedge clk);
      #1;
      waited++;
      if (!done) begin
        check({name, " busy until done"}, busy, 1);
      end
    end
    check({name, " finished"}, done, 1);
    check({name, " busy low at done"}, busy, 0);
    check({name, " preamble"}, best_preamble, preamble);
    check({name, " segment"}, best_segment, segment);
    check({name, " offset"}, $signed(best_offset), offset);
    check({name, " metric"}, best_metric, metric);
    check({name, " cycles"}, cycles, length);
    @(posedge clk);
    #1;
    check({name, " done is one cycle"}, done, 0);
    $display("%s: preamble %0d segment %0d offset %0d metric %0d cycles %0d",
             name, best_preamble, best_segment, $signed(best_offset), best_metric, cycles);
  endtask

  initial begin
    string  vectors;
    string  name;
    int     handle;
    int     count;
    int     preamble;
    int     segment;
    int     offset;
    longint metric;
    int     length;
    string  first_name;
    int     first_preamble;
    int     first_segment;
    int     first_offset;
    longint first_metric;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "missing +vectors=FOLDER");
    end
    $readmemh({vectors, "/table.hex"}, table_words);

    // reset holds the write port closed
    repeat (4) @(posedge clk);
    #1;
    check("ready low in reset", table_wr_ready, 0);
    @(posedge clk);
    #1;
    rst_n = 1'b1;

    // firmware load at the first edge after reset
    for (int address = 0; address < 1024; address++) begin
      if (address % 512 < 426) begin
        table_write(10'(address), table_words[address]);
      end
    end
    repeat (2) @(posedge clk);
    for (int address = 0; address < 426; address++) begin
      check("table word in u_pre0", dut.u_pre0.u_macro.mem[address], table_words[address]);
      check("table word in u_pre1", dut.u_pre1.u_macro.mem[address], table_words[512 + address]);
    end

    handle = $fopen({vectors, "/cases.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/cases.txt", vectors);
    end
    void'($fscanf(handle, "%d\n", count));
    for (int index = 0; index < count; index++) begin
      void'($fscanf(handle, "%s %d %d %d %d %d\n", name, preamble, segment, offset, metric, length));
      $readmemh({vectors, "/", name}, u_chan_mem.u_macro.mem);
      if (index == 0) begin
        first_name     = name;
        first_preamble = preamble;
        first_segment  = segment;
        first_offset   = offset;
        first_metric   = metric;
        // a write offered during the search waits for it to end
        fork
          run_search(name, preamble, segment, offset, metric, length);
          begin
            repeat (50) @(posedge clk);
            table_write(10'(512 + 500), 32'h5a5a_0001);
            #1;
            check("late write accepted after the search", busy, 0);
          end
          begin
            @(posedge done);
            #1;
            check("late write held back while busy", dut.u_pre1.u_macro.mem[500] !== 32'h5a5a_0001, 1);
          end
        join
        repeat (2) @(posedge clk);
        check("late write landed", dut.u_pre1.u_macro.mem[500], 32'h5a5a_0001);
      end else begin
        run_search(name, preamble, segment, offset, metric, length);
      end
    end
    $fclose(handle);

    // reset in the middle of a search, then a write and a search right after it
    $readmemh({vectors, "/", first_name}, u_chan_mem.u_macro.mem);
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    repeat (2000) @(posedge clk);
    #1;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check("busy cleared by reset", busy, 0);
    check("ready low in reset", table_wr_ready, 0);
    check("metric cleared by reset", best_metric, 0);
    check("cycles cleared by reset", cycles, 0);
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    table_write(10'(512 + 501), 32'h5a5a_0002);
    repeat (2) @(posedge clk);
    check("write after reset landed", dut.u_pre1.u_macro.mem[501], 32'h5a5a_0002);
    check("no done after reset", done, 0);
    run_search({first_name, " after reset"}, first_preamble, first_segment, first_offset, first_metric, length);

    if (failures == 0) begin
      $display("PASS cell_search LANES=%0d: %0d checks", LANES, checks);
    end else begin
      $display("FAIL cell_search LANES=%0d: %0d of %0d checks failed", LANES, failures, checks);
    end
    $finish;
  end

endmodule
