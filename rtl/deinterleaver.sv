module deinterleaver #(
  parameter int WRAP_STEPS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        block_start,
  output logic        block_ready,
  input  logic [11:0] coded_bits,
  input  logic        qam16,
  input  logic [2:0]  repetition,
  input  logic        soft_valid,
  output logic        soft_ready,
  input  logic [15:0] soft_data,
  input  logic        soft_qam16,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_soft,
  output logic        out_block_start,
  output logic        out_block_end,
  output logic [11:0] out_coded_bits
);

  localparam int SLOT_TONES = 48;
  localparam int PAGES      = 8;

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_ACCEPT,
    FILL_SECOND,
    FILL_WAIT,
    FILL_LOW,
    FILL_HIGH
  } fill_state_t;

  // pages a block of coded bits takes, 128 bytes a page
  function automatic logic [1:0] block_pages(input logic [11:0] bits);
    return bits[9:8] + {1'b0, bits[7:0] != 8'd0};
  endfunction

  // byte address of a block's byte, modulo the memory
  function automatic logic [9:0] ring_address(input logic [2:0] page, input logic [8:0] offset);
    return {page + {1'b0, offset[8:7]}, offset[6:0]};
  endfunction

  // ring of pages and its blocks in fill order
  logic [2:0]  fill_page;
  logic [2:0]  fill_base;
  logic [2:0]  read_page;
  logic [3:0]  pages_used;
  logic [1:0]  pages_needed;
  logic [2:0]  fill_entry;
  logic [2:0]  read_entry;
  logic [7:0]  entry_full;
  logic [5:0]  entry_sixteenths [PAGES];
  logic [7:0]  entry_qam16;
  logic [1:0]  read_pages;

  // fill side
  fill_state_t fill_state;
  logic [2:0]  fill_repetition;
  logic [8:0]  fill_bytes;
  logic [5:0]  fill_tone;
  logic [2:0]  fill_copy;
  logic [8:0]  fill_slot_base;
  logic [8:0]  fill_pointer;
  logic [15:0] beat_data;
  logic [8:0]  beat_address;
  logic        beat_combine;
  logic        beat_wide;
  logic        beat_last;

  // port 0 requests
  logic        write_enable;
  logic        write_write;
  logic [9:0]  write_address;
  logic [7:0]  write_data;
  logic [7:0]  write_rdata;

  // port 1 requests
  logic        read_enable;
  logic [9:0]  read_address;
  logic [7:0]  read_rdata;

  // stored copy and fresh copy of one byte, summed on the levels
  logic [7:0]  fresh_byte;
  logic [7:0]  combined_byte;

  assign fresh_byte = (fill_state == FILL_HIGH) ? beat_data[15:8] : beat_data[7:0];

  soft_combine u_combine_low (
    .stored(write_rdata[3:0]),
    .fresh (fresh_byte[3:0]),
    .sum   (combined_byte[3:0])
  );

  soft_combine u_combine_high (
    .stored(write_rdata[7:4]),
    .fresh (fresh_byte[7:4]),
    .sum   (combined_byte[7:4])
  );

  logic        block_accept;
  logic        beat_accept;
  logic        slot_end;
  logic        copy_last;
  logic [8:0]  pointer_next;
  logic        block_done;
  logic        fill_turnover;

  assign block_accept = block_start && block_ready;
  assign beat_accept  = soft_valid && soft_ready;
  assign slot_end     = (fill_tone == 6'(SLOT_TONES - 1));
  assign copy_last    = ({1'b0, fill_copy} + 4'd1 >= {1'b0, fill_repetition});
  assign pointer_next = fill_pointer + (soft_qam16 ? 9'd2 : 9'd1);
  assign block_done   = slot_end && copy_last && (pointer_next == fill_bytes);

  assign fill_turnover = (fill_state == FILL_ACCEPT && beat_accept && block_done && fill_copy == 3'd0 && !soft_qam16)
                         || (fill_state == FILL_LOW && beat_last && !beat_wide)
                         || (fill_state == FILL_HIGH && beat_last);

  // room for the offered block, or for the largest while none is offered
  assign pages_needed = block_start ? block_pages(coded_bits) : 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state   <= FILL_IDLE;
      soft_ready   <= 1'b0;
      block_ready  <= 1'b0;
      fill_page    <= 3'd0;
      fill_entry   <= 3'd0;
      write_enable <= 1'b0;
      write_write  <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      write_write  <= 1'b0;
      block_ready  <= !block_accept && (fill_state == FILL_IDLE)
                      && ({2'd0, pages_needed} + pages_used <= 4'(PAGES));

      case (fill_state)
        FILL_IDLE: begin
          if (block_accept) begin
            fill_state      <= FILL_ACCEPT;
            soft_ready      <= 1'b1;
            fill_repetition <= repetition;
            fill_bytes      <= coded_bits[9:1];
            fill_tone       <= '0;
            fill_copy       <= '0;
            fill_slot_base  <= '0;
            fill_pointer    <= '0;
            fill_base       <= fill_page;
            fill_page       <= fill_page + {1'b0, block_pages(coded_bits)};
            entry_sixteenths[fill_entry] <= coded_bits[9:4];
            entry_qam16[fill_entry]      <= qam16;
          end
        end

        FILL_ACCEPT: begin
          if (beat_accept) begin
            beat_data    <= soft_data;
            beat_address <= fill_pointer;
            beat_combine <= (fill_copy != 3'd0);
            beat_wide    <= soft_qam16;
            beat_last    <= block_done;

            // slot and copy counters
            if (slot_end) begin
              fill_tone <= '0;
              if (copy_last) begin
                fill_copy      <= '0;
                fill_slot_base <= pointer_next;
                fill_pointer   <= pointer_next;
              end else begin
                fill_copy    <= fill_copy + 3'd1;
                fill_pointer <= fill_slot_base;
              end
            end else begin
              fill_tone    <= fill_tone + 6'd1;
              fill_pointer <= pointer_next;
            end

            // first copy is written, later copies read first
            write_enable  <= 1'b1;
            write_write   <= (fill_copy == 3'd0);
            write_address <= ring_address(fill_base, fill_pointer);
            write_data    <= soft_data[7:0];
            if (fill_copy != 3'd0) begin
              fill_state <= FILL_SECOND;
              soft_ready <= 1'b0;
            end else if (soft_qam16) begin
              fill_state <= FILL_HIGH;
              soft_ready <= 1'b0;
            end else if (block_done) begin
              fill_state <= FILL_IDLE;
              soft_ready <= 1'b0;
            end
          end
        end

        FILL_SECOND: begin
          if (beat_wide) begin
            write_enable  <= 1'b1;
            write_address <= ring_address(fill_base, {beat_address[8:1], 1'b1});
          end
          fill_state <= FILL_WAIT;
        end

        FILL_WAIT: begin
          fill_state <= FILL_LOW;
        end

        FILL_LOW: begin
          write_enable  <= 1'b1;
          write_write   <= 1'b1;
          write_address <= ring_address(fill_base, beat_address);
          write_data    <= combined_byte;
          if (beat_wide) begin
            fill_state <= FILL_HIGH;
          end else if (beat_last) begin
            fill_state <= FILL_IDLE;
          end else begin
            fill_state <= FILL_ACCEPT;
            soft_ready <= 1'b1;
          end
        end

        FILL_HIGH: begin
          write_enable  <= 1'b1;
          write_write   <= 1'b1;
          write_address <= ring_address(fill_base, {beat_address[8:1], 1'b1});
          if (beat_combine) begin
            write_data <= combined_byte;
          end else begin
            write_data <= beat_data[15:8];
          end
          if (beat_last) begin
            fill_state <= FILL_IDLE;
          end else begin
            fill_state <= FILL_ACCEPT;
            soft_ready <= 1'b1;
          end
        end

        default: begin
          fill_state <= FILL_IDLE;
          soft_ready <= 1'b0;
        end
      endcase

      // the block is handed to the read side with its last write request
      if (fill_turnover) begin
        fill_entry <= fill_entry + 3'd1;
      end
    end
  end

  // read side
  logic        read_active;
  logic        read_qam16;
  logic [5:0]  read_quarter;
  logic [8:0]  read_last_step;
  logic [1:0]  read_lap;
  logic [8:0]  read_step;
  logic [5:0]  read_row;
  logic [9:0]  read_position;
  logic        read_second;
  logic        read_first;
  logic [1:0]  pairs_reserved;
  logic [9:0]  second_position;
  logic        lap_end;
  logic        read_turnover;

  assign second_position = (read_position + {4'd0, read_quarter}) ^ {9'd0, read_qam16};
  assign lap_end         = (read_lap == 2'd2) ? (read_step == 9'(WRAP_STEPS - 1)) : (read_step == read_last_step);
  assign read_turnover   = read_active && read_second && lap_end && (read_lap == 2'd2);

  // in-flight read tags
  logic       request_valid;
  logic       request_second;
  logic       request_nibble;
  logic       request_first;
  logic       request_last;
  logic       flight_valid;
  logic       flight_second;
  logic       flight_nibble;
  logic       flight_first;
  logic       flight_last;
  logic       arrival_valid;
  logic       arrival_second;
  logic       arrival_nibble;
  logic       arrival_first;
  logic       arrival_last;
  logic [3:0] arrival_soft;
  logic [3:0] first_soft;

  // output pair and its spare
  logic       pair_push;
  logic       pair_pop;
  logic       spare_valid;
  logic [7:0] spare_soft;
  logic       spare_start;
  logic       spare_end;

  assign arrival_soft = arrival_nibble ? read_rdata[7:4] : read_rdata[3:0];
  assign pair_push    = arrival_valid && arrival_second;
  assign pair_pop     = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full     <= 8'd0;
      pages_used     <= 4'd0;
      read_page      <= 3'd0;
      read_entry     <= 3'd0;
      read_active    <= 1'b0;
      read_second    <= 1'b0;
      read_enable    <= 1'b0;
      pairs_reserved <= 2'd0;
      request_valid  <= 1'b0;
      flight_valid   <= 1'b0;
      arrival_valid  <= 1'b0;
      out_valid      <= 1'b0;
      spare_valid    <= 1'b0;
    end else begin
      read_enable   <= 1'b0;
      request_valid <= 1'b0;

      // pages are taken at block_start and given back with the last read
      if (fill_turnover) begin
        entry_full[fill_entry] <= 1'b1;
      end
      if (read_turnover) begin
        entry_full[read_entry] <= 1'b0;
      end
      pages_used <= pages_used + (block_accept ? {2'd0, block_pages(coded_bits)} : 4'd0)
                    - (read_turnover ? {2'd0, read_pages} : 4'd0);

      // block setup
      if (!read_active && entry_full[read_entry]) begin
        read_active    <= 1'b1;
        read_qam16     <= entry_qam16[read_entry];
        read_quarter   <= entry_sixteenths[read_entry];
        read_pages     <= block_pages({2'd0, entry_sixteenths[read_entry], 4'd0});
        read_last_step <= {entry_sixteenths[read_entry], 3'd0} - 9'd1;
        read_lap       <= 2'd0;
        read_step      <= {entry_sixteenths[read_entry], 3'd0} - 9'(WRAP_STEPS);
        read_row       <= entry_sixteenths[read_entry] - 6'(WRAP_STEPS / 8);
        read_position  <= {4'd0, entry_sixteenths[read_entry] - 6'(WRAP_STEPS / 8)};
        read_first     <= 1'b1;
        out_coded_bits <= {2'd0, entry_sixteenths[read_entry], 4'd0};
      end

      // x soft of a step
      if (read_active && !read_second && (pairs_reserved != 2'd2 || pair_pop)) begin
        read_enable    <= 1'b1;
        read_address   <= ring_address(read_page, read_position[9:1]);
        request_valid  <= 1'b1;
        request_second <= 1'b0;
        request_nibble <= read_position[0];
        read_second    <= 1'b1;
      end

      // y soft and the step advance
      if (read_active && read_second) begin
        read_enable    <= 1'b1;
        read_address   <= ring_address(read_page, second_position[9:1]);
        request_valid  <= 1'b1;
        request_second <= 1'b1;
        request_nibble <= second_position[0];
        request_first  <= read_first;
        request_last   <= lap_end && (read_lap == 2'd2);
        read_first     <= 1'b0;
        read_second    <= 1'b0;
        if (lap_end) begin
          read_lap      <= read_lap + 2'd1;
          read_step     <= '0;
          read_row      <= '0;
          read_position <= '0;
          if (read_lap == 2'd2) begin
            read_active <= 1'b0;
            read_entry  <= read_entry + 3'd1;
            read_page   <= read_page + {1'b0, read_pages};
          end
        end else if (read_step[2:0] == 3'd7) begin
          read_step     <= read_step + 9'd1;
          read_row      <= read_row + 6'd1;
          read_position <= {4'd0, read_row + 6'd1};
        end else begin
          read_step     <= read_step + 9'd1;
          read_position <= read_position + {3'd0, read_quarter, 1'b0};
        end
      end

      // tags follow the two-cycle read latency
      flight_valid   <= request_valid;
      flight_second  <= request_second;
      flight_nibble  <= request_nibble;
      flight_first   <= request_first;
      flight_last    <= request_last;
      arrival_valid  <= flight_valid;
      arrival_second <= flight_second;
      arrival_nibble <= flight_nibble;
      arrival_first  <= flight_first;
      arrival_last   <= flight_last;
      if (arrival_valid && !arrival_second) begin
        first_soft <= arrival_soft;
      end

      // credits count pairs requested and not yet handed over
      if (read_active && !read_second && (pairs_reserved != 2'd2 || pair_pop)) begin
        if (!pair_pop) begin
          pairs_reserved <= pairs_reserved + 2'd1;
        end
      end else if (pair_pop) begin
        pairs_reserved <= pairs_reserved - 2'd1;
      end

      // two-entry output queue
      if (pair_pop) begin
        if (spare_valid) begin
          out_soft        <= spare_soft;
          out_block_start <= spare_start;
          out_block_end   <= spare_end;
          spare_valid     <= pair_push;
        end else begin
          out_valid <= pair_push;
        end
        if (!spare_valid && pair_push) begin
          out_soft        <= {arrival_soft, first_soft};
          out_block_start <= arrival_first;
          out_block_end   <= arrival_last;
        end
      end else if (pair_push) begin
        if (!out_valid) begin
          out_valid       <= 1'b1;
          out_soft        <= {arrival_soft, first_soft};
          out_block_start <= arrival_first;
          out_block_end   <= arrival_last;
        end else begin
          spare_valid <= 1'b1;
        end
      end
      if (pair_push) begin
        spare_soft  <= {arrival_soft, first_soft};
        spare_start <= arrival_first;
        spare_end   <= arrival_last;
      end
    end
  end

  // ring of eight pages of soft values, two values a byte
  sram_1024x8 u_dint_mem (
    .clk      (clk),
    .scan_mode(scan_mode),
    .p0_en    (write_enable),
    .p0_we    (write_write),
    .p0_mask  (1'b1),
    .p0_addr  (write_address),
    .p0_wdata (write_data),
    .p0_rdata (write_rdata),
    .p1_en    (read_enable),
    .p1_addr  (read_address),
    .p1_rdata (read_rdata)
  );

endmodule
