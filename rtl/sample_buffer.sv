module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_valid,
  input  logic        rearm,
  output logic [9:0]  wr_index,
  output logic [10:0] fill,
  output logic        lag_valid,
  output logic [31:0] lag_current,
  output logic [31:0] lag_170,
  output logic [31:0] lag_340,
  output logic [31:0] lag_510,
  output logic [31:0] lag_512,
  output logic [31:0] lag_064,
  output logic [31:0] lag_576,
  input  logic        load_start,
  input  logic [9:0]  load_first_index,
  output logic        load_busy,
  output logic        load_valid,
  output logic [31:0] load_sample,
  output logic        load_last,
  output logic        load_overrun
);

  // all lags are even, so the lag reads of a sample hit the bank it was written to.
  function automatic logic [9:0] lag_distance(input logic [2:0] id);
    case (id)
      3'd0:    lag_distance = 10'd170;
      3'd1:    lag_distance = 10'd340;
      3'd2:    lag_distance = 10'd510;
      3'd3:    lag_distance = 10'd512;
      3'd4:    lag_distance = 10'd64;
      default: lag_distance = 10'd576;
    endcase
  endfunction

  // accepted age of a load's first sample
  localparam logic [9:0] LOAD_AGE_MIN = 10'd511;
  localparam logic [9:0] LOAD_AGE_MAX = 10'd1021;

  // write side
  logic [9:0]  write_index;
  logic [9:0]  newest_index;
  logic [10:0] written;
  logic [1:0]  write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index  <= '0;
      newest_index <= 10'h3ff;
      written      <= '0;
      write_enable <= '0;
    end else begin
      write_enable <= '0;
      if (rearm) begin
        write_index  <= {9'd0, in_valid};
        newest_index <= in_valid ? 10'd0 : 10'h3ff;
        written      <= {10'd0, in_valid};
      end else if (in_valid) begin
        write_index  <= write_index + 10'd1;
        newest_index <= write_index;
        written      <= written[10] ? written : written + 11'd1;
      end
      if (in_valid) begin
        write_enable[rearm ? 1'b0 : write_index[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      write_address <= rearm ? 9'd0 : write_index[9:1];
      write_data    <= {in_i, in_q};
    end
  end

  // lag read slots
  logic [3:0] lag_slot;
  logic       lag_active;
  logic [9:0] lag_base;
  logic       lag_bank;
  logic [2:0] lag_id;
  logic       lag_issue;
  logic [9:0] lag_address;
  logic       lag_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_active <= 1'b0;
      lag_slot   <= '0;
      lag_base   <= '0;
      lag_bank   <= 1'b0;
    end else begin
      if (in_valid) begin
        lag_active <= 1'b1;
        lag_slot   <= '0;
        lag_base   <= rearm ? 10'd0 : write_index;
        lag_bank   <= rearm ? 1'b0 : write_index[0];
      end else if (rearm) begin
        lag_active <= 1'b0;
      end else if (lag_active) begin
        lag_slot <= lag_slot + 4'd1;
        if (lag_slot == 4'd10) begin
          lag_active <= 1'b0;
        end
      end
    end
  end

  assign lag_id      = lag_slot[3:1];
  assign lag_issue   = lag_active && !lag_slot[0] && !rearm;
  assign lag_address = lag_base - lag_distance(lag_id);
  assign lag_keep    = written > {1'b0, lag_distance(lag_id)};

  // load engine
  logic [9:0] load_age;
  logic       load_accept;
  logic [9:0] load_address;
  logic [9:0] load_issued;
  logic       load_reading;
  logic       load_issue;

  assign load_age    = newest_index - load_first_index;
  assign load_accept = !load_busy && load_age >= LOAD_AGE_MIN && load_age <= LOAD_AGE_MAX
                       && {1'b0, load_age} < written;
  assign load_issue  = load_reading && !(lag_issue && load_address[0] == lag_bank);

  // port 1 requests and tags
  logic [1:0]       read_enable;
  logic [1:0][8:0]  read_address;
  logic [1:0][31:0] read_data;
  logic [2:0][1:0]  tag_lag;
  logic [2:0][1:0]  tag_load;
  logic [2:0][2:0]  tag_id;
  logic [2:0]       tag_keep;
  logic [2:0]       tag_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_busy    <= 1'b0;
      load_reading <= 1'b0;
      load_overrun <= 1'b0;
      load_issued  <= '0;
      load_address <= '0;
      read_enable  <= '0;
      tag_lag      <= '0;
      tag_load     <= '0;
    end else begin
      load_overrun <= load_start && !load_accept;
      if (load_start && load_accept) begin
        load_busy    <= 1'b1;
        load_reading <= 1'b1;
        load_issued  <= '0;
        load_address <= load_first_index;
      end else if (load_issue) begin
        load_issued  <= load_issued + 10'd1;
        load_address <= load_address + 10'd1;
        if (load_issued == 10'd511) begin
          load_reading <= 1'b0;
        end
      end
      if ((tag_load[2][0] || tag_load[2][1]) && tag_last[2]) begin
        load_busy <= 1'b0;
      end

      read_enable[0] <= (lag_issue && !lag_bank) || (load_issue && !load_address[0]);
      read_enable[1] <= (lag_issue && lag_bank) || (load_issue && load_address[0]);

      tag_lag[0]  <= {lag_issue && lag_bank, lag_issue && !lag_bank};
      tag_load[0] <= {load_issue && load_address[0], load_issue && !load_address[0]};
      tag_lag[2:1]  <= rearm ? '0 : tag_lag[1:0];
      tag_load[2:1] <= tag_load[1:0];
    end
  end

  always_ff @(posedge clk) begin
    read_address[0] <= lag_issue && !lag_bank ? lag_address[9:1] : load_address[9:1];
    read_address[1] <= lag_issue && lag_bank ? lag_address[9:1] : load_address[9:1];
    tag_id   <= {tag_id[1:0], lag_id};
    tag_keep <= {tag_keep[1:0], lag_keep};
    tag_last <= {tag_last[1:0], load_issued == 10'd511};
  end

  sram_512x32 u_sbuf0 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .p0_en    (write_enable[0]),
    .p0_we    (write_enable[0]),
    .p0_mask  (4'hf),
    .p0_addr  (write_address),
    .p0_wdata (write_data),
    .p0_rdata (),
    .p1_en    (read_enable[0]),
    .p1_addr  (read_address[0]),
    .p1_rdata (read_data[0])
  );

  sram_512x32 u_sbuf1 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .p0_en    (write_enable[1]),
    .p0_we    (write_enable[1]),
    .p0_mask  (4'hf),
    .p0_addr  (write_address),
    .p0_wdata (write_data),
    .p0_rdata (),
    .p1_en    (read_enable[1]),
    .p1_addr  (read_address[1]),
    .p1_rdata (read_data[1])
  );

  // a lag reaching back past the last reset or rearm reads as zero.
  logic [31:0] lag_data;
  logic [31:0] lag_kept;
  logic        lag_landing;

  assign lag_landing = tag_lag[2][0] || tag_lag[2][1];
  assign lag_data    = tag_lag[2][1] ? read_data[1] : read_data[0];
  assign lag_kept    = tag_keep[2] ? lag_data : 32'd0;

  always_ff @(posedge clk) begin
    if (lag_landing) begin
      case (tag_id[2])
        3'd0:    lag_170 <= lag_kept;
        3'd1:    lag_340 <= lag_kept;
        3'd2:    lag_510 <= lag_kept;
        3'd3:    lag_512 <= lag_kept;
        3'd4:    lag_064 <= lag_kept;
        default: lag_576 <= lag_kept;
      endcase
    end
  end

  // current sample and its place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
      wr_index  <= 10'h3ff;
      fill      <= '0;
    end else begin
      lag_valid <= lag_landing && tag_id[2] == 3'd5 && !rearm;
      if (rearm) begin
        wr_index <= 10'h3ff;
        fill     <= '0;
      end else if (lag_active && lag_slot == 4'd2) begin
        wr_index <= lag_base;
        fill     <= written;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lag_active && lag_slot == 4'd2) begin
      lag_current <= write_data;
    end
  end

  // load results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_last  <= 1'b0;
    end else begin
      load_valid <= tag_load[2][0] || tag_load[2][1];
      load_last  <= (tag_load[2][0] || tag_load[2][1]) && tag_last[2];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_load[2][0] || tag_load[2][1]) begin
      load_sample <= tag_load[2][1] ? read_data[1] : read_data[0];
    end
  end

endmodule
