`timescale 1ns/1ps

module reset_check_tb;

  // 75 MHz core, 37.5 MHz cfg on the same rising edges, 44.8 MHz sample clock
  localparam real CORE_HALF_NS = 6.667;
  localparam real RX_HALF_NS = 11.161;
  localparam real RX_QUARTER_NS = 5.580;
  localparam int RESET_CYCLES = 24;
  localparam int CHECK_CYCLES = 400;
  localparam int HANDSHAKE_CYCLES = 64;
  localparam int OUTPUTS = 14;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rx_fclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;

  logic [5:0] rx_data = '0;
  logic       rx_frame = 1'b0;

  logic [15:0] cfg_awaddr = '0;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b1;
  logic [15:0] cfg_araddr = '0;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b1;

  logic [31:0] dl_tdata;
  logic [3:0]  dl_tkeep;
  logic        dl_tlast;
  logic        dl_tuser;
  logic        dl_tvalid;
  logic        dl_tready = 1'b1;

  logic        stat_acquired;
  logic        stat_cell_valid;
  logic [3:0]  stat_error;
  logic        stat_irq;
  logic        ul_strobe;

  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  jaipur_rx dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rx_rst_n       (rx_rst_n),
    .rx_fclk        (rx_fclk),
    .rx_data        (rx_data),
    .rx_frame       (rx_frame),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_bresp      (cfg_bresp),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .dl_tdata       (dl_tdata),
    .dl_tkeep       (dl_tkeep),
    .dl_tlast       (dl_tlast),
    .dl_tuser       (dl_tuser),
    .dl_tvalid      (dl_tvalid),
    .dl_tready      (dl_tready),
    .stat_acquired  (stat_acquired),
    .stat_cell_valid(stat_cell_valid),
    .stat_error     (stat_error),
    .stat_irq       (stat_irq),
    .ul_strobe      (ul_strobe),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  initial begin
    forever #(CORE_HALF_NS) core_clk = !core_clk;
  end

  initial begin
    #(CORE_HALF_NS);
    forever begin
      cfg_clk = !cfg_clk;
      #(2.0 * CORE_HALF_NS);
    end
  end

  initial begin
    #3.0;
    forever #(RX_HALF_NS) rx_fclk = !rx_fclk;
  end

  // sample beats, centred between the edges
  logic [1:0]  beat = '0;
  logic [23:0] sample = 24'h123456;

  always @(rx_fclk) begin
    #(RX_QUARTER_NS);
    rx_frame = (beat == 2'd0);
    rx_data  = sample[23 - 6 * beat -: 6];
    beat     = beat + 2'd1;
    if (beat == 2'd0) begin
      sample = sample * 24'd1103 + 24'd12345;
    end
  end

  // control outputs and their names, in one order
  function automatic string output_name(input int index);
    case (index)
      0:       return "cfg_awready";
      1:       return "cfg_wready";
      2:       return "cfg_bvalid";
      3:       return "cfg_arready";
      4:       return "cfg_rvalid";
      5:       return "dl_tvalid";
      6:       return "dl_tlast";
      7:       return "dl_tuser";
      8:       return "stat_acquired";
      9:       return "stat_cell_valid";
      10:      return "stat_error";
      11:      return "stat_irq";
      12:      return "ul_strobe";
      default: return "scan_out";
    endcase
  endfunction

  logic [OUTPUTS-1:0] unknown;

  always_comb begin
    unknown[0]  = $isunknown(cfg_awready);
    unknown[1]  = $isunknown(cfg_wready);
    unknown[2]  = $isunknown(cfg_bvalid);
    unknown[3]  = $isunknown(cfg_arready);
    unknown[4]  = $isunknown(cfg_rvalid);
    unknown[5]  = $isunknown(dl_tvalid);
    unknown[6]  = $isunknown(dl_tlast);
    unknown[7]  = $isunknown(dl_tuser);
    unknown[8]  = $isunknown(stat_acquired);
    unknown[9]  = $isunknown(stat_cell_valid);
    unknown[10] = $isunknown(stat_error);
    unknown[11] = $isunknown(stat_irq);
    unknown[12] = $isunknown(ul_strobe);
    unknown[13] = $isunknown(scan_out);
  end

  // checked in the middle of every core cycle from the first release on
  string phase = "";
  bit    checking = 1'b0;
  int    checked_cycles = 0;
  int    failures = 0;
  int    unknown_cycles [OUTPUTS];
  real   first_seen [OUTPUTS];
  string first_phase [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (unknown_cycles[index] == 0) begin
            first_seen[index]  = $realtime;
            first_phase[index] = phase;
          end
          unknown_cycles[index]++;
        end
      end
    end
  end

  // one write and one read, each within a bounded wait
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    int waited;

    @(posedge cfg_clk);
    #1.0;
    cfg_awaddr  = address;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hf;
    cfg_awvalid = 1'b1;
    cfg_wvalid  = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!(cfg_awready === 1'b1 && cfg_wready === 1'b1) && waited < HANDSHAKE_CYCLES);
    #1.0;
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    if (waited >= HANDSHAKE_CYCLES) begin
      $display("RESET CHECK: write to 0x%04h not accepted after %0s", address, phase);
      failures++;
    end
  endtask

  task automatic read_register(input logic [15:0] address);
    int waited;

    @(posedge cfg_clk);
    #1.0;
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_arready !== 1'b1 && waited < HANDSHAKE_CYCLES);
    #1.0;
    cfg_arvalid = 1'b0;
    if (waited >= HANDSHAKE_CYCLES) begin
      $display("RESET CHECK: read of 0x%04h not accepted after %0s", address, phase);
      failures++;
    end
  endtask

  // enable the receiver and read STATUS straight after a release, then let it run
  task automatic after_release();
    write_register(16'h0000, 32'h0000_0001);
    read_register(16'h0008);
    repeat (CHECK_CYCLES) @(posedge core_clk);
  endtask

  // core and cfg resets change at core_clk falling edges, which are clear of every cfg_clk edge
  initial begin
    phase = "all resets";
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge rx_fclk);
    rx_rst_n = 1'b1;
    @(negedge core_clk);
    cfg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    checking   = 1'b1;
    after_release();

    phase = "core_rst_n alone";
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    after_release();

    phase = "cfg_rst_n alone";
    @(negedge core_clk);
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    after_release();

    // rx_rst_n asserts without regard to its clock
    phase = "rx_rst_n alone";
    #7.3;
    rx_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge rx_fclk);
    rx_rst_n = 1'b1;
    after_release();

    checking = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("RESET CHECK: %0s unknown in %0d cycles from %0.1f ns (%0s)",
                 output_name(index), unknown_cycles[index], first_seen[index], first_phase[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("RESET CHECK PASS: %0d control outputs known in all %0d core cycles after all resets and after each reset alone",
               OUTPUTS, checked_cycles);
    end else begin
      $display("RESET CHECK FAIL: %0d finding%0s", failures, failures == 1 ? "" : "s");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000.0;
    $display("RESET CHECK FAIL: watchdog expired in %0s", phase);
    $finish;
  end

endmodule
