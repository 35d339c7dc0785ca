module cell_search #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        chan_rd_en,
  output logic [8:0]  chan_rd_addr,
  input  logic [31:0] chan_rd_data,
  input  logic        table_wr_en,
  input  logic [9:0]  table_wr_addr,
  input  logic [31:0] table_wr_data,
  output logic        table_wr_ready,
  output logic [6:0]  best_preamble,
  output logic [1:0]  best_segment,
  output logic [2:0]  best_offset,
  output logic [31:0] best_metric,
  output logic [12:0] cycles
);

  localparam int SLOTS           = 38;
  localparam int OFFSETS         = 5;
  localparam int HYPOTHESES      = SLOTS * OFFSETS;
  localparam int PAIRS           = 142;
  localparam int PASSES          = (HYPOTHESES + LANES - 1) / LANES;
  localparam int GROUPS          = (LANES + 3) / 4;
  localparam int MAGNITUDE_WIDTH = 5;
  localparam int TONE_WIDTH      = 7;
  localparam int SUM_WIDTH       = 15;
  localparam int HELD_WIDTH      = 12;
  localparam int SQUARE_WIDTH    = 2 * HELD_WIDTH - 1;
  localparam int METRIC_WIDTH    = SQUARE_WIDTH + 1;
  localparam int HALF_WIDTH      = METRIC_WIDTH / 2;
  localparam int SCAN_READS      = 109;
  localparam int WORDS           = 2 * LANES;
  localparam int PASS_BITS       = $clog2(PASSES + 1);
  localparam int WORD_BITS       = $clog2(WORDS);

  // bin of tone -215, the lowest position any class reads
  localparam logic [8:0] SCAN_FIRST_BIN = 9'd297;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SCAN,
    STATE_SETTLE,
    STATE_PASS,
    STATE_CLOSE,
    STATE_DRAIN,
    STATE_LOOKUP
  } state_t;

  // hypothesis class tables

  function automatic logic [1:0] segment_of(input logic [1:0] tone_class, input logic [2:0] offset_index);
    logic [3:0] total;
    total = 4'(tone_class) + 4'(offset_index) + 4'd1;
    case (total)
      4'd0, 4'd3, 4'd6: segment_of = 2'd0;
      4'd1, 4'd4, 4'd7: segment_of = 2'd1;
      default:          segment_of = 2'd2;
    endcase
  endfunction

  // lag d: pair n of the hypothesis falls on read n + 1 + d of its class
  function automatic logic [1:0] lag_of(input logic [1:0] tone_class, input logic [2:0] offset_index);
    case (tone_class)
      2'd0:    lag_of = (offset_index <= 3'd1) ? 2'd1 : 2'd0;
      2'd1:    lag_of = (offset_index == 3'd0) ? 2'd2 : (offset_index == 3'd4) ? 2'd0 : 2'd1;
      default: lag_of = (offset_index <= 3'd2) ? 2'd1 : 2'd0;
    endcase
  endfunction

  function automatic logic [8:0] first_bin_of(input logic [1:0] tone_class);
    case (tone_class)
      2'd0:    first_bin_of = 9'd299;
      2'd1:    first_bin_of = 9'd297;
      default: first_bin_of = 9'd298;
    endcase
  endfunction

  function automatic logic [7:0] last_slot_of(input logic [1:0] tone_class);
    last_slot_of = (tone_class == 2'd1) ? 8'd144 : 8'd143;
  endfunction

  function automatic logic [8:0] row_base_of(input logic [1:0] segment);
    case (segment)
      2'd0:    row_base_of = 9'd0;
      2'd1:    row_base_of = 9'd142;
      default: row_base_of = 9'd284;
    endcase
  endfunction

  function automatic logic row_in_range(input logic signed [8:0] row);
    row_in_range = !row[8] && (row[7:0] < 8'(PAIRS));
  endfunction

  // control and read sequencing

  state_t     state;
  logic       launch_scan;
  logic       launch_slot;
  logic       launch_first;
  logic       launch_closing;
  logic       launch_class_first;
  logic [1:0] launch_class;
  logic [4:1] token_scan;
  logic [4:1] token_slot;
  logic [4:1] token_class_first;
  logic [1:0] token_class [1:4];
  logic [8:1] token_first;
  logic [8:1] token_closing;
  logic [8:0] read_bin;
  logic [7:0] read_index;
  logic [1:0] read_class;
  logic [PASS_BITS-1:0] read_pass;
  logic       lookup_go;
  logic [1:0] lookup_wait;
  logic       finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= STATE_IDLE;
      launch_scan        <= 1'b0;
      launch_slot        <= 1'b0;
      launch_first       <= 1'b0;
      launch_closing     <= 1'b0;
      launch_class_first <= 1'b0;
      launch_class       <= '0;
      chan_rd_en         <= 1'b0;
      chan_rd_addr       <= '0;
      read_bin           <= '0;
      read_index         <= '0;
      read_class         <= '0;
      read_pass          <= '0;
      lookup_wait        <= '0;
    end else begin
      chan_rd_en         <= 1'b0;
      launch_scan        <= 1'b0;
      launch_slot        <= 1'b0;
      launch_first       <= 1'b0;
      launch_closing     <= 1'b0;
      launch_class_first <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state      <= STATE_SCAN;
            read_bin   <= SCAN_FIRST_BIN;
            read_index <= '0;
          end
        end

        STATE_SCAN: begin
          chan_rd_en   <= 1'b1;
          chan_rd_addr <= read_bin;
          launch_scan  <= 1'b1;
          read_bin     <= read_bin + 9'd4;
          read_index   <= read_index + 8'd1;
          if (read_index == 8'(SCAN_READS - 1)) begin
            state <= STATE_SETTLE;
          end
        end

        // one idle read slot lets the level shift settle
        STATE_SETTLE: begin
          state      <= STATE_PASS;
          read_bin   <= first_bin_of(2'd0);
          read_index <= '0;
          read_class <= '0;
          read_pass  <= '0;
        end

        STATE_PASS: begin
          chan_rd_en         <= 1'b1;
          chan_rd_addr       <= read_bin;
          launch_slot        <= 1'b1;
          launch_first       <= (read_index == '0);
          launch_class_first <= (read_index == '0) && (read_pass == '0);
          launch_class       <= read_class;
          if (read_index == last_slot_of(read_class)) begin
            read_index <= '0;
            if (read_pass == PASS_BITS'(PASSES - 1)) begin
              read_pass <= '0;
              if (read_class == 2'd2) begin
                state <= STATE_CLOSE;
              end else begin
                read_class <= read_class + 2'd1;
                read_bin   <= first_bin_of(read_class + 2'd1);
              end
            end else begin
              read_pass <= read_pass + 1'b1;
              read_bin  <= first_bin_of(read_class);
            end
          end else begin
            read_index <= read_index + 8'd1;
            read_bin   <= read_bin + 9'd3;
          end
        end

        // a restart without reads releases the last pass's sums
        STATE_CLOSE: begin
          launch_first   <= 1'b1;
          launch_closing <= 1'b1;
          state          <= STATE_DRAIN;
        end

        STATE_DRAIN: begin
          if (lookup_go) begin
            state       <= STATE_LOOKUP;
            lookup_wait <= '0;
          end
        end

        STATE_LOOKUP: begin
          lookup_wait <= lookup_wait + 2'd1;
          if (finish) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign finish = (state == STATE_LOOKUP) && (lookup_wait == 2'd2);

  // slot tokens follow the read through the pipeline, stage n after n edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_scan        <= '0;
      token_slot        <= '0;
      token_first       <= '0;
      token_closing     <= '0;
      token_class_first <= '0;
    end else begin
      token_scan        <= {token_scan[3:1], launch_scan};
      token_slot        <= {token_slot[3:1], launch_slot};
      token_class_first <= {token_class_first[3:1], launch_class_first};
      token_first       <= {token_first[7:1], launch_first};
      token_closing     <= {token_closing[7:1], launch_closing};
    end
  end

  always_ff @(posedge clk) begin
    token_class[1] <= launch_class;
    for (int stage = 2; stage <= 4; stage++) begin
      token_class[stage] <= token_class[stage - 1];
    end
  end

  // status, cycle count and write handshake

  logic        busy_next;
  logic [12:0] elapsed;

  assign busy_next = (state == STATE_IDLE) ? start : !finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      done           <= 1'b0;
      table_wr_ready <= 1'b0;
      elapsed        <= '0;
      cycles         <= '0;
    end else begin
      busy           <= busy_next;
      done           <= finish;
      table_wr_ready <= !busy_next;
      if (state == STATE_IDLE) begin
        elapsed <= 13'd1;
      end else begin
        elapsed <= elapsed + 13'd1;
      end
      if (finish) begin
        cycles <= elapsed;
      end
    end
  end

  // spectrum peak from a sparse scan

  logic [31:0] tone_word;
  logic [14:0] peak_bits;
  logic [3:0]  level_shift;

  always_ff @(posedge clk) begin
    tone_word <= chan_rd_data;
  end

  // a negative power of two reads one bit low here, which only clips that tone
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      peak_bits <= '0;
    end else if (token_scan[4]) begin
      peak_bits <= peak_bits
                 | (tone_word[30:16] ^ {15{tone_word[31]}})
                 | (tone_word[14:0] ^ {15{tone_word[15]}});
    end
  end

  // the highest peak bit lands on the top magnitude bit
  always_ff @(posedge clk) begin
    level_shift <= '0;
    for (int bit_index = MAGNITUDE_WIDTH; bit_index < 15; bit_index++) begin
      if (peak_bits[bit_index]) begin
        level_shift <= 4'(bit_index - MAGNITUDE_WIDTH + 1);
      end
    end
  end

  // differential tone product

  logic signed [TONE_WIDTH-1:0] product_re;
  logic signed [TONE_WIDTH-1:0] product_im;

  cell_search_product #(
    .MAGNITUDE_WIDTH(MAGNITUDE_WIDTH),
    .TONE_WIDTH     (TONE_WIDTH)
  ) u_product (
    .clk        (clk),
    .word       (tone_word),
    .level_shift(level_shift),
    .product_re (product_re),
    .product_im (product_im)
  );

  // pass parameters at the table request stage

  logic [1:0]        table_class;
  logic [2:0]        group_offset;
  logic [5:0]        group_slot;
  logic              group_b_live;
  logic signed [8:0] row_a;
  logic signed [8:0] row_b;
  logic [2:0]        next_group_offset;
  logic [5:0]        next_group_slot;
  logic [6:0]        slot_sum;

  assign slot_sum = 7'(group_slot) + 7'(LANES);

  always_comb begin
    if (token_class_first[4]) begin
      next_group_offset = '0;
      next_group_slot   = '0;
    end else if (slot_sum >= 7'(SLOTS)) begin
      next_group_offset = group_offset + 3'd1;
      next_group_slot   = 6'(slot_sum - 7'(SLOTS));
    end else begin
      next_group_offset = group_offset;
      next_group_slot   = 6'(slot_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_class  <= '0;
      group_offset <= '0;
      group_slot   <= '0;
      group_b_live <= 1'b0;
      row_a        <= '0;
      row_b        <= '0;
    end else if (token_first[4] && !token_closing[4]) begin
      table_class  <= token_class[4];
      group_offset <= next_group_offset;
      group_slot   <= next_group_slot;
      group_b_live <= next_group_offset < 3'(OFFSETS - 1);
      row_a        <= -9'(lag_of(token_class[4], next_group_offset));
      row_b        <= -9'(lag_of(token_class[4], next_group_offset + 3'd1));
    end else if (token_slot[4]) begin
      row_a <= row_a + 9'sd1;
      row_b <= row_b + 9'sd1;
    end
  end

  // preamble table: group a on port 0, group b on port 1 of both macros

  logic        fetch_a;
  logic        fetch_b;
  logic [8:0]  fetch_addr_a;
  logic [8:0]  fetch_addr_b;
  logic [8:0]  lookup_addr;
  logic        pre0_p0_en;
  logic        pre1_p0_en;
  logic        p0_we;
  logic [8:0]  p0_addr;
  logic [31:0] p0_wdata;
  logic        pre0_p1_en;
  logic        pre1_p1_en;
  logic [8:0]  p1_addr;
  logic [31:0] pre0_p0_rdata;
  logic [31:0] pre1_p0_rdata;
  logic [31:0] pre0_p1_rdata;
  logic [31:0] pre1_p1_rdata;
  logic [2:0]  fetched_a;
  logic [2:0]  fetched_b;
  logic        write_accept;

  assign fetch_a      = token_slot[4] && !token_first[4] && row_in_range(row_a);
  assign fetch_b      = token_slot[4] && !token_first[4] && group_b_live && row_in_range(row_b);
  assign fetch_addr_a = row_base_of(segment_of(table_class, group_offset)) + row_a;
  assign fetch_addr_b = row_base_of(segment_of(table_class, group_offset + 3'd1)) + row_b;
  assign write_accept = table_wr_en && table_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre0_p0_en <= 1'b0;
      pre1_p0_en <= 1'b0;
      p0_we      <= 1'b0;
      p0_addr    <= '0;
      pre0_p1_en <= 1'b0;
      pre1_p1_en <= 1'b0;
      p1_addr    <= '0;
      fetched_a  <= '0;
      fetched_b  <= '0;
    end else begin
      fetched_a <= {fetched_a[1:0], fetch_a};
      fetched_b <= {fetched_b[1:0], fetch_b};

      if (fetch_a) begin
        pre0_p0_en <= 1'b1;
        pre1_p0_en <= 1'b1;
        p0_we      <= 1'b0;
        p0_addr    <= fetch_addr_a;
      end else if (write_accept) begin
        pre0_p0_en <= !table_wr_addr[9];
        pre1_p0_en <= table_wr_addr[9];
        p0_we      <= 1'b1;
        p0_addr    <= table_wr_addr[8:0];
      end else begin
        pre0_p0_en <= 1'b0;
        pre1_p0_en <= 1'b0;
        p0_we      <= 1'b0;
      end

      if (fetch_b) begin
        pre0_p1_en <= 1'b1;
        pre1_p1_en <= 1'b1;
        p1_addr    <= fetch_addr_b;
      end else if (state == STATE_DRAIN && lookup_go) begin
        pre0_p1_en <= 1'b1;
        pre1_p1_en <= 1'b0;
        p1_addr    <= lookup_addr;
      end else begin
        pre0_p1_en <= 1'b0;
        pre1_p1_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      p0_wdata <= table_wr_data;
    end
  end

  sram_512x32 u_pre0 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .p0_en    (pre0_p0_en),
    .p0_we    (p0_we),
    .p0_mask  (4'hf),
    .p0_addr  (p0_addr),
    .p0_wdata (p0_wdata),
    .p0_rdata (pre0_p0_rdata),
    .p1_en    (pre0_p1_en),
    .p1_addr  (p1_addr),
    .p1_rdata (pre0_p1_rdata)
  );

  sram_512x32 u_pre1 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .p0_en    (pre1_p0_en),
    .p0_we    (p0_we),
    .p0_mask  (4'hf),
    .p0_addr  (p0_addr),
    .p0_wdata (p0_wdata),
    .p0_rdata (pre1_p0_rdata),
    .p1_en    (pre1_p1_en),
    .p1_addr  (p1_addr),
    .p1_rdata (pre1_p1_rdata)
  );

  // signs aligned to lanes

  logic [5:0]       funnel_shift;
  logic [75:0]      row_pair;
  logic [75:0]      aligned;
  logic [LANES-1:0] lane_negate;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_enable_next;

  always_ff @(posedge clk) begin
    if (token_first[7] && !token_closing[7]) begin
      funnel_shift <= group_slot;
    end
  end

  assign row_pair = {pre1_p1_rdata[18:0], pre0_p1_rdata[18:0], pre1_p0_rdata[18:0], pre0_p0_rdata[18:0]};
  assign aligned  = row_pair >> funnel_shift;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable_next[lane] = (7'(funnel_shift) + 7'(lane) < 7'(SLOTS)) ? fetched_a[2] : fetched_b[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_negate[lane] <= aligned[lane];
      lane_enable[lane] <= lane_enable_next[lane];
    end
  end

  // readout control

  logic                 first_restart;
  logic                 readout_active;
  logic                 readout_active_next;
  logic                 readout_skip;
  logic                 readout_closing;
  logic [WORD_BITS-1:0] readout_word;

  always_comb begin
    if (token_first[8]) begin
      readout_active_next = 1'b1;
    end else if (readout_word == WORD_BITS'(WORDS - 1)) begin
      readout_active_next = 1'b0;
    end else begin
      readout_active_next = readout_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_active  <= 1'b0;
      readout_skip    <= 1'b0;
      readout_closing <= 1'b0;
      readout_word    <= '0;
      first_restart   <= 1'b0;
    end else begin
      readout_active <= readout_active_next;
      if (state == STATE_IDLE) begin
        first_restart <= 1'b1;
      end else if (token_first[8]) begin
        first_restart <= 1'b0;
      end
      if (token_first[8]) begin
        readout_word    <= '0;
        readout_skip    <= first_restart;
        readout_closing <= token_closing[8];
      end else if (readout_active) begin
        readout_word <= readout_word + 1'b1;
      end
    end
  end

  // tone product copies, one per four lanes

  // Each copy loads only for a slot in which one of its lanes adds. The copies thus have
  // different enables and synthesis cannot merge them back into one register.
  logic signed [TONE_WIDTH-1:0] group_tone_re [GROUPS];
  logic signed [TONE_WIDTH-1:0] group_tone_im [GROUPS];
  logic [GROUPS-1:0]            group_active;
  logic                         lane_restart;
  logic                         readout_shift;
  logic signed [HELD_WIDTH-1:0] chain [LANES + 1];

  always_comb begin
    group_active = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      group_active[lane / 4] = group_active[lane / 4] || lane_enable_next[lane];
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_ff @(posedge clk) begin
      if (group_active[group]) begin
        group_tone_re[group] <= product_re;
        group_tone_im[group] <= product_im;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_restart  <= 1'b0;
      readout_shift <= 1'b0;
    end else begin
      lane_restart  <= token_first[7];
      readout_shift <= readout_active_next;
    end
  end

  // correlator lanes

  assign chain[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cell_search_lane #(
      .TONE_WIDTH(TONE_WIDTH),
      .SUM_WIDTH (SUM_WIDTH),
      .HELD_WIDTH(HELD_WIDTH)
    ) u_lane (
      .clk      (clk),
      .tone_re  (group_tone_re[lane / 4]),
      .tone_im  (group_tone_im[lane / 4]),
      .negate   (lane_negate[lane]),
      .enable   (lane_enable[lane]),
      .restart  (lane_restart),
      .shift    (readout_shift),
      .chain_in (chain[lane + 1]),
      .chain_out(chain[lane])
    );
  end

  // magnitude square of each finished sum

  logic [SQUARE_WIDTH-1:0] square;
  logic [1:0]              square_valid;
  logic [1:0]              square_imag;
  logic [1:0]              square_last;
  logic [1:0]              square_closing;

  cell_search_magnitude #(
    .WIDTH(HELD_WIDTH)
  ) u_magnitude (
    .clk   (clk),
    .value (chain[0]),
    .square(square)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid   <= '0;
      square_imag    <= '0;
      square_last    <= '0;
      square_closing <= '0;
    end else begin
      square_valid   <= {square_valid[0], readout_active && !readout_skip};
      square_imag    <= {square_imag[0], readout_word[0]};
      square_last    <= {square_last[0], readout_word == WORD_BITS'(WORDS - 1)};
      square_closing <= {square_closing[0], readout_closing};
    end
  end

  // metric of one hypothesis, the sum and the compare each split over two edges

  logic [SQUARE_WIDTH-1:0]            real_square;
  logic [HALF_WIDTH:0]                low_sum;
  logic [SQUARE_WIDTH-HALF_WIDTH-1:0] real_high;
  logic [SQUARE_WIDTH-HALF_WIDTH-1:0] imag_high;
  logic                               low_valid;
  logic                               low_last;
  logic                               low_closing;
  logic [METRIC_WIDTH-1:0]            metric;
  logic                               metric_valid;
  logic                               metric_last;
  logic                               metric_closing;
  logic                               high_greater;
  logic                               high_equal;
  logic                               low_greater;
  logic                               compare_valid;
  logic                               compare_last;
  logic                               compare_closing;
  logic                               better;
  logic [METRIC_WIDTH-1:0]            best_value;

  always_ff @(posedge clk) begin
    if (square_valid[1] && !square_imag[1]) begin
      real_square <= square;
    end
    low_sum   <= (HALF_WIDTH + 1)'(real_square[HALF_WIDTH-1:0]) + (HALF_WIDTH + 1)'(square[HALF_WIDTH-1:0]);
    real_high <= real_square[SQUARE_WIDTH-1:HALF_WIDTH];
    imag_high <= square[SQUARE_WIDTH-1:HALF_WIDTH];
  end

  // a lane takes two readout words, so metric still holds when the update two edges later uses it
  always_ff @(posedge clk) begin
    if (low_valid) begin
      metric <= {(METRIC_WIDTH - HALF_WIDTH)'(real_high) + (METRIC_WIDTH - HALF_WIDTH)'(imag_high)
                 + (METRIC_WIDTH - HALF_WIDTH)'(low_sum[HALF_WIDTH]), low_sum[HALF_WIDTH-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    high_greater <= metric[METRIC_WIDTH-1:HALF_WIDTH] > best_value[METRIC_WIDTH-1:HALF_WIDTH];
    high_equal   <= metric[METRIC_WIDTH-1:HALF_WIDTH] == best_value[METRIC_WIDTH-1:HALF_WIDTH];
    low_greater  <= metric[HALF_WIDTH-1:0] > best_value[HALF_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid       <= 1'b0;
      low_last        <= 1'b0;
      low_closing     <= 1'b0;
      metric_valid    <= 1'b0;
      metric_last     <= 1'b0;
      metric_closing  <= 1'b0;
      compare_valid   <= 1'b0;
      compare_last    <= 1'b0;
      compare_closing <= 1'b0;
    end else begin
      low_valid       <= square_valid[1] && square_imag[1];
      low_last        <= square_last[1];
      low_closing     <= square_closing[1];
      metric_valid    <= low_valid;
      metric_last     <= low_last;
      metric_closing  <= low_closing;
      compare_valid   <= metric_valid;
      compare_last    <= metric_last;
      compare_closing <= metric_closing;
    end
  end

  assign better = high_greater || (high_equal && low_greater);

  // running arg max, first hypothesis in search order wins a tie

  logic [1:0]              hypothesis_class;
  logic [2:0]              hypothesis_offset;
  logic [5:0]              hypothesis_slot;
  logic [PASS_BITS-1:0]    hypothesis_pass;
  logic                    have_best;
  logic [1:0]              best_class;
  logic [2:0]              best_offset_index;
  logic [5:0]              best_slot;
  logic                    hypothesis_live;

  assign hypothesis_live = hypothesis_offset < 3'(OFFSETS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hypothesis_class  <= '0;
      hypothesis_offset <= '0;
      hypothesis_slot   <= '0;
      hypothesis_pass   <= '0;
      have_best         <= 1'b0;
      lookup_go         <= 1'b0;
    end else if (state == STATE_IDLE) begin
      hypothesis_class  <= '0;
      hypothesis_offset <= '0;
      hypothesis_slot   <= '0;
      hypothesis_pass   <= '0;
      have_best         <= 1'b0;
      lookup_go         <= 1'b0;
    end else if (compare_valid) begin
      if (hypothesis_live && (!have_best || better)) begin
        have_best <= 1'b1;
      end

      if (compare_last && hypothesis_pass == PASS_BITS'(PASSES - 1)) begin
        hypothesis_pass   <= '0;
        hypothesis_class  <= hypothesis_class + 2'd1;
        hypothesis_offset <= '0;
        hypothesis_slot   <= '0;
      end else begin
        if (compare_last) begin
          hypothesis_pass <= hypothesis_pass + 1'b1;
        end
        if (hypothesis_slot == 6'(SLOTS - 1)) begin
          hypothesis_slot <= '0;
          if (hypothesis_live) begin
            hypothesis_offset <= hypothesis_offset + 3'd1;
          end
        end else begin
          hypothesis_slot <= hypothesis_slot + 6'd1;
        end
      end

      lookup_go <= compare_last && compare_closing;
    end else begin
      lookup_go <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && hypothesis_live && (!have_best || better)) begin
      best_value        <= metric;
      best_class        <= hypothesis_class;
      best_offset_index <= hypothesis_offset;
      best_slot         <= hypothesis_slot;
    end
  end

  assign lookup_addr = row_base_of(segment_of(best_class, best_offset_index)) + 9'(best_slot);

  // results, the preamble index comes from the table

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_preamble <= '0;
      best_segment  <= '0;
      best_offset   <= '0;
      best_metric   <= '0;
    end else if (finish) begin
      best_preamble <= pre0_p1_rdata[25:19];
      best_segment  <= segment_of(best_class, best_offset_index);
      best_offset   <= best_offset_index - 3'd2;
      best_metric   <= 32'(best_value);
    end
  end

endmodule
