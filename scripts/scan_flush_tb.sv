`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  always #20 scan_clk = !scan_clk;

  jaipur_rx dut (
    .core_clk       (1'b0),
    .cfg_clk        (1'b0),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .rx_rst_n       (1'b1),
    .rx_fclk        (1'b0),
    .rx_data        (6'd0),
    .rx_frame       (1'b0),
    .cfg_awaddr     (16'd0),
    .cfg_awvalid    (1'b0),
    .cfg_awready    (),
    .cfg_wdata      (32'd0),
    .cfg_wstrb      (4'd0),
    .cfg_wvalid     (1'b0),
    .cfg_wready     (),
    .cfg_bresp      (),
    .cfg_bvalid     (),
    .cfg_bready     (1'b0),
    .cfg_araddr     (16'd0),
    .cfg_arvalid    (1'b0),
    .cfg_arready    (),
    .cfg_rdata      (),
    .cfg_rresp      (),
    .cfg_rvalid     (),
    .cfg_rready     (1'b0),
    .dl_tdata       (),
    .dl_tkeep       (),
    .dl_tlast       (),
    .dl_tuser       (),
    .dl_tvalid      (),
    .dl_tready      (1'b0),
    .stat_acquired  (),
    .stat_cell_valid(),
    .stat_error     (),
    .stat_irq       (),
    .ul_strobe      (),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int   shift [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int   value;
  int   longest;
  int   bits;
  int   cycles;
  int   measured;
  int   errors;
  int   failures;
  logic match;
  logic [15:0] lfsr;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("shift%0d=%%d", chain), value)) begin
        $display("FLUSH FAIL no +shift%0d", chain);
        $finish;
      end
      shift[chain] = value;
      if (shift[chain] > longest) longest = shift[chain];
    end
    bits = longest + 8;
    cycles = longest + bits + 2;
    if (cycles > MAX_CYCLES) begin
      $display("FLUSH FAIL chains longer than the bench allows");
      $finish;
    end

    // pseudo-random pattern, its own for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'(chain) << 11) ^ 16'(chain);
      for (int i = 0; i < bits; i++) begin
        pattern[chain][i] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end

    // shift: inputs change 10 ns after the rising edge, outputs are sampled 4 ns before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge scan_clk);
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < bits ? pattern[chain][cycle] : 1'b0;
      end
      #26;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // delay at which each pattern leaves
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int delay = 0; delay + bits <= cycles && measured < 0; delay++) begin
        match = 1'b1;
        for (int i = 0; i < bits && match; i++) begin
          if (observed[chain][delay + i] !== pattern[chain][i]) match = 1'b0;
        end
        if (match) measured = delay;
      end
      errors = 0;
      for (int i = 0; i < bits; i++) begin
        if (observed[chain][shift[chain] + i] !== pattern[chain][i]) errors++;
      end
      if (measured >= 0) begin
        $display("chain %0d  expected %0d  measured %0d  bit errors %0d", chain, shift[chain], measured, errors);
      end else begin
        $display("chain %0d  expected %0d  measured none  bit errors %0d", chain, shift[chain], errors);
      end
      if (measured != shift[chain] || errors != 0) failures++;
    end

    if (failures == 0) begin
      $display("FLUSH PASS %0d chains, %0d bits each", CHAINS, bits);
    end else begin
      $display("FLUSH FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
