module cfg_regs #(
  parameter logic [31:0] THRESHOLD_RESET = 32'h0000_114e
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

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

  // setup levels
  output logic        acquire_enable,
  output logic [31:0] threshold,
  output logic        rearm_toggle,
  output logic [3:0]  error_flags,
  output logic [3:0]  irq_enable,

  // preamble table
  output logic        pre_wr_en,
  output logic [9:0]  pre_wr_addr,
  output logic [31:0] pre_wr_data,
  input  logic        pre_wr_ready,

  // burst descriptors
  input  logic [3:0]  desc_rd_index,
  output logic [31:0] desc_rd_data,
  output logic [15:0] desc_ready,
  output logic        desc_committed,

  // core status
  input  logic [31:0] status_word,
  input  logic [31:0] cell_word,
  input  logic [31:0] timing_word,
  input  logic [12:0] search_cycles,
  input  logic [15:0] skipped_count,
  input  logic [15:0] frame_count,
  input  logic [3:0]  error_events
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses
  localparam logic [3:0] REG_CONTROL       = 4'h0;
  localparam logic [3:0] REG_THRESHOLD     = 4'h1;
  localparam logic [3:0] REG_STATUS        = 4'h2;
  localparam logic [3:0] REG_ERROR         = 4'h3;
  localparam logic [3:0] REG_IRQ_ENABLE    = 4'h4;
  localparam logic [3:0] REG_CELL          = 4'h5;
  localparam logic [3:0] REG_TIMING        = 4'h6;
  localparam logic [3:0] REG_SEARCH_CYCLES = 4'h7;
  localparam logic [3:0] REG_SKIPPED       = 4'h8;
  localparam logic [3:0] REG_FRAMES        = 4'h9;
  localparam logic [3:0] REG_COMMIT        = 4'hA;

  // address classes
  function automatic logic in_register_page(input logic [15:0] address);
    return (address[15:6] == 10'd0) && (address[5:2] <= REG_COMMIT);
  endfunction

  function automatic logic in_descriptor_page(input logic [15:0] address);
    return (address[15:6] == 10'h004);
  endfunction

  function automatic logic in_preamble_page(input logic [15:0] address);
    return (address[15:12] == 4'h1);
  endfunction

  // registers whose contents live in the core
  function automatic logic core_register(input logic [15:0] address);
    logic [3:0] word;
    word = address[5:2];
    return in_register_page(address)
           && (word == REG_STATUS || word == REG_CELL || word == REG_TIMING
               || word == REG_SEARCH_CYCLES || word == REG_SKIPPED || word == REG_FRAMES);
  endfunction

  // write channel
  logic        write_busy;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_fire;
  logic        write_allowed;
  logic        write_register;
  logic        write_descriptor;
  logic        write_preamble;
  logic [3:0]  write_word;
  logic [3:0]  write_desc_index;
  logic        write_whole;

  assign write_fire       = cfg_awready;
  assign write_allowed    = !(in_preamble_page(cfg_awaddr) && core_in_reset);
  assign write_register   = write_fire && in_register_page(write_address);
  assign write_descriptor = write_fire && in_descriptor_page(write_address);
  assign write_preamble   = write_fire && in_preamble_page(write_address);
  assign write_word       = write_address[5:2];
  assign write_desc_index = write_address[5:2];
  assign write_whole      = (write_strobe == 4'hf);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
      cfg_bvalid  <= 1'b0;
      cfg_bresp   <= RESP_OKAY;
      write_busy  <= 1'b0;
      pre_wr_en   <= 1'b0;
    end else begin
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;

      // accept address and data together
      if (!write_busy && cfg_awvalid && cfg_wvalid && write_allowed) begin
        cfg_awready   <= 1'b1;
        cfg_wready    <= 1'b1;
        write_busy    <= 1'b1;
        write_address <= cfg_awaddr;
        write_data    <= cfg_wdata;
        write_strobe  <= cfg_wstrb;
      end

      // complete or hand to the table
      if (write_fire) begin
        if (write_preamble && write_whole) begin
          pre_wr_en   <= 1'b1;
          pre_wr_addr <= write_address[11:2];
          pre_wr_data <= write_data;
        end else begin
          cfg_bvalid <= 1'b1;
          cfg_bresp  <= (write_register || (write_descriptor && write_whole)) ? RESP_OKAY : RESP_SLVERR;
        end
      end

      // the table write is done once ready is seen with the request up
      if (pre_wr_en && pre_wr_ready && !core_in_reset) begin
        pre_wr_en  <= 1'b0;
        cfg_bvalid <= 1'b1;
        cfg_bresp  <= RESP_OKAY;
      end

      if (cfg_bvalid && cfg_bready) begin
        cfg_bvalid <= 1'b0;
        write_busy <= 1'b0;
      end
    end
  end

  // byte lanes of a register write
  logic [3:0] lane;

  assign lane = write_strobe;

  // setup registers
  logic [3:0] error_clear;
  logic [3:0] events_seen;
  logic [3:0] events_new;
  logic       commit_bit;
  logic [7:0] commit_tag;

  assign error_clear = (write_register && write_word == REG_ERROR && lane[0]) ? write_data[3:0] : 4'd0;
  assign events_new  = core_in_reset ? 4'd0 : (error_events ^ events_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acquire_enable <= 1'b0;
      threshold      <= THRESHOLD_RESET;
      rearm_toggle   <= 1'b0;
      error_flags    <= 4'd0;
      irq_enable     <= 4'd0;
      commit_bit     <= 1'b0;
      commit_tag     <= 8'd0;
      events_seen    <= error_events;
    end else begin
      events_seen <= error_events;

      // a new event wins over a clear in the same cycle
      error_flags <= (error_flags & ~error_clear) | events_new;

      if (write_register && write_word == REG_CONTROL && lane[0]) begin
        acquire_enable <= write_data[0];
        if (write_data[1]) begin
          rearm_toggle <= !rearm_toggle;
        end
      end

      if (write_register && write_word == REG_THRESHOLD) begin
        for (int b = 0; b < 4; b++) begin
          if (lane[b]) begin
            threshold[8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end

      if (write_register && write_word == REG_IRQ_ENABLE && lane[0]) begin
        irq_enable <= write_data[3:0];
      end

      if (write_register && write_word == REG_COMMIT) begin
        if (lane[0]) begin
          commit_tag <= write_data[7:0];
        end
        if (lane[1]) begin
          commit_bit <= write_data[8];
        end
      end
    end
  end

  // descriptor table, one word each
  logic [3:0] desc_channel [16];
  logic [3:0] desc_pair    [16];
  logic [8:0] desc_slots   [16];
  logic       desc_qam16   [16];
  logic [1:0] desc_repeat  [16];
  logic       desc_valid   [16];
  logic [7:0] desc_tag     [16];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n) begin
        desc_valid[i] <= 1'b0;
      end else if (write_descriptor && write_whole && write_desc_index == 4'(i)) begin
        desc_valid[i] <= write_data[20];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (write_descriptor && write_whole && write_desc_index == 4'(i)) begin
        desc_channel[i] <= write_data[3:0];
        desc_pair[i]    <= write_data[7:4];
        desc_slots[i]   <= write_data[16:8];
        desc_qam16[i]   <= write_data[17];
        desc_repeat[i]  <= write_data[19:18];
        desc_tag[i]     <= write_data[31:24];
      end
    end
  end

  function automatic logic [31:0] desc_word(input logic [3:0] index);
    return {desc_tag[index], 3'd0, desc_valid[index], desc_repeat[index], desc_qam16[index],
            desc_slots[index], desc_pair[index], desc_channel[index]};
  endfunction

  // a core reset restarts the frame numbers, so words written before it must not match the new frames
  logic [15:0] desc_current;
  logic        commit_current;

  always_ff @(posedge clk) begin
    if (!rst_n || core_in_reset) begin
      desc_current   <= 16'd0;
      commit_current <= 1'b0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (write_descriptor && write_whole && write_desc_index == 4'(i)) begin
          desc_current[i] <= 1'b1;
        end
      end
      if (write_register && write_word == REG_COMMIT) begin
        commit_current <= 1'b1;
      end
    end
  end

  // core side of the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready     <= 16'd0;
      desc_committed <= 1'b0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        desc_ready[i] <= desc_valid[i] && desc_current[i] && (desc_tag[i] == frame_count[7:0]);
      end
      desc_committed <= commit_bit && commit_current && (commit_tag == frame_count[7:0]);
    end
  end

  always_ff @(posedge clk) begin
    desc_rd_data <= desc_word(desc_rd_index);
  end

  // read channel
  logic [15:0] read_address;
  logic        read_allowed;
  logic [31:0] read_value;
  logic        read_known;

  assign read_allowed = !(core_register(cfg_araddr) && core_in_reset);

  always_comb begin
    read_value = 32'd0;
    read_known = 1'b1;
    if (in_register_page(read_address)) begin
      case (read_address[5:2])
        REG_CONTROL:       read_value = {31'd0, acquire_enable};
        REG_THRESHOLD:     read_value = threshold;
        REG_STATUS:        read_value = status_word;
        REG_ERROR:         read_value = {28'd0, error_flags};
        REG_IRQ_ENABLE:    read_value = {28'd0, irq_enable};
        REG_CELL:          read_value = cell_word;
        REG_TIMING:        read_value = timing_word;
        REG_SEARCH_CYCLES: read_value = {19'd0, search_cycles};
        REG_SKIPPED:       read_value = {16'd0, skipped_count};
        REG_FRAMES:        read_value = {16'd0, frame_count};
        default:           read_value = {23'd0, commit_bit, commit_tag};
      endcase
    end else if (in_descriptor_page(read_address)) begin
      read_value = desc_word(read_address[5:2]);
    end else begin
      read_known = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_arready <= 1'b0;
      cfg_rvalid  <= 1'b0;
      cfg_rresp   <= RESP_OKAY;
      cfg_rdata   <= 32'd0;
    end else begin
      cfg_arready <= 1'b0;

      if (!cfg_arready && !cfg_rvalid && cfg_arvalid && read_allowed) begin
        cfg_arready  <= 1'b1;
        read_address <= cfg_araddr;
      end

      if (cfg_arready) begin
        cfg_rvalid <= 1'b1;
        cfg_rdata  <= read_value;
        cfg_rresp  <= read_known ? RESP_OKAY : RESP_SLVERR;
      end

      if (cfg_rvalid && cfg_rready) begin
        cfg_rvalid <= 1'b0;
      end
    end
  end

endmodule
