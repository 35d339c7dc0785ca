module rx_sample_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic [23:0] wr_sample,
  input  logic        wr_valid,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_mode,
  output logic [23:0] rd_sample,
  output logic        rd_valid,
  output logic        rd_restart,
  output logic        rd_overflow
);

  // either reset clears both sides at once, and each side leaves the clear through its own synchronizer.
  logic clear_n;
  logic write_open;
  logic read_open;
  logic write_clear_n;
  logic read_clear_n;

  assign clear_n = wr_rst_n && rd_rst_n;

  // the release flops shift with their chains, so scan_mode keeps their clears off
  assign write_clear_n = write_open || scan_mode;
  assign read_clear_n  = read_open || scan_mode;

  sync_cell u_write_release (
    .clk  (wr_clk),
    .rst_n(clear_n),
    .d    (1'b1),
    .q    (write_open)
  );

  sync_cell u_read_release (
    .clk  (rd_clk),
    .rst_n(clear_n),
    .d    (1'b1),
    .q    (read_open)
  );

  // storage
  logic [7:0][23:0] entry;

  // read side state
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic       read_empty;
  logic [3:0] read_gap;
  logic [3:0] gap_first;
  logic [3:0] gap_second;
  logic [3:0] gap_third;
  logic       read_allowed;
  logic       read_now;
  logic       overflow_synced;
  logic       overflow_seen;
  logic       read_live;
  logic       core_fresh;

  // write side
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       write_full;
  logic       overflow_toggle;

  assign write_full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  always_ff @(posedge wr_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_pointer   <= '0;
      write_gray      <= '0;
      overflow_toggle <= 1'b0;
    end else if (wr_valid) begin
      if (write_full) begin
        overflow_toggle <= !overflow_toggle;
      end else begin
        write_pointer <= write_pointer + 4'd1;
        write_gray    <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && !write_full) begin
      entry[write_pointer[2:0]] <= wr_sample;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_read_gray
    sync_cell u_sync (
      .clk  (wr_clk),
      .rst_n(write_clear_n),
      .d    (read_gray[i]),
      .q    (read_gray_synced[i])
    );
  end

  // read side
  for (genvar i = 0; i < 4; i++) begin : g_write_gray
    sync_cell u_sync (
      .clk  (rd_clk),
      .rst_n(read_clear_n),
      .d    (write_gray[i]),
      .q    (write_gray_synced[i])
    );
  end

  sync_cell u_overflow_sync (
    .clk  (rd_clk),
    .rst_n(read_clear_n),
    .d    (overflow_toggle),
    .q    (overflow_synced)
  );

  assign read_empty = read_gray == write_gray_synced;

  // reads stay three cycles apart and four reads span 13 cycles, which spaces decimated samples
  // by 13 cycles and still outruns the input.
  assign read_allowed = read_gap >= 4'd3
                        && 6'(read_gap) + 6'(gap_first) + 6'(gap_second) + 6'(gap_third) >= 6'd13;
  assign read_now     = read_allowed && !read_empty;

  always_ff @(posedge rd_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      read_pointer  <= '0;
      read_gray     <= '0;
      read_gap      <= 4'd13;
      gap_first     <= 4'd13;
      gap_second    <= 4'd13;
      gap_third     <= 4'd13;
      rd_valid      <= 1'b0;
      overflow_seen <= 1'b0;
      rd_overflow   <= 1'b0;
      read_live     <= 1'b0;
      rd_restart    <= 1'b0;
    end else begin
      rd_valid <= read_now;
      if (read_now) begin
        read_pointer <= read_pointer + 4'd1;
        read_gray    <= (read_pointer + 4'd1) ^ ((read_pointer + 4'd1) >> 1);
        read_gap     <= 4'd1;
        gap_first    <= read_gap;
        gap_second   <= gap_first;
        gap_third    <= gap_second;
      end else if (read_gap != 4'd13) begin
        read_gap <= read_gap + 4'd1;
      end
      overflow_seen <= overflow_synced;
      rd_overflow   <= overflow_synced != overflow_seen;
      read_live     <= 1'b1;
      rd_restart    <= !read_live && !core_fresh;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read_now) begin
      rd_sample <= entry[read_pointer[2:0]];
    end
  end

  // no marker after a core reset
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      core_fresh <= 1'b1;
    end else if (read_live) begin
      core_fresh <= 1'b0;
    end
  end

endmodule
