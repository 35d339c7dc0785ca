module fft512 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_last,
  input  logic        park,
  output logic        busy,
  output logic        done,
  output logic [4:0]  exponent,
  input  logic        tone_rd_en,
  input  logic [8:0]  tone_rd_addr,
  output logic [31:0] tone_rd_data,
  output logic        park_wr_en,
  output logic [8:0]  park_wr_addr,
  output logic [31:0] park_wr_data
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    FLUSH
  } state_t;

  // step 0 is the load, step 1 the radix-2 pass, steps 2 to 5 the radix-4 passes
  localparam logic [2:0] LAST_STEP = 3'd5;

  // memory address of the count-th access of a step
  function automatic logic [8:0] step_address(input logic [2:0] step_index, input logic [8:0] count);
    case (step_index)
      3'd0:    return {count[1:0], count[3:2], count[5:4], count[7:6], count[8]};
      3'd2:    return {count[8:3], count[1:0], count[2]};
      3'd3:    return {count[8:5], count[1:0], count[4:2]};
      3'd4:    return {count[8:7], count[1:0], count[6:2]};
      3'd5:    return {count[1:0], count[8:2]};
      default: return count;
    endcase
  endfunction

  // twiddle exponent of operand m in butterfly j, m * j * 512 / span
  function automatic logic [8:0] twiddle_exponent(input logic [2:0] step_index, input logic [8:0] count);
    logic [6:0] scaled;
    case (step_index)
      3'd2:    scaled = {count[2], 6'd0};
      3'd3:    scaled = {count[4:2], 4'd0};
      3'd4:    scaled = {count[6:2], 2'd0};
      3'd5:    scaled = count[8:2];
      default: scaled = '0;
    endcase
    return (count[0] ? {2'b00, scaled} : 9'd0) + (count[1] ? {1'b0, scaled, 1'b0} : 9'd0);
  endfunction

  state_t      state;
  logic [2:0]  step;
  logic        radix2;
  logic [8:0]  read_count;
  logic [8:0]  write_count;
  logic        load_write;
  logic        start_pass;
  logic        pipeline_busy;
  logic        park_enable;
  logic [2:0]  magnitude_seen;
  logic [1:0]  next_shift;
  logic [1:0]  shift;

  logic        read_en;
  logic [8:0]  read_addr;
  logic [8:0]  read_twiddle;
  logic        read_first;
  logic        read_last;
  logic [4:1]  valid_stage;
  logic [4:1]  last_stage;
  logic [2:1]  first_stage;
  logic        memory_read_en;
  logic [8:0]  memory_read_addr;
  logic [31:0] read_data;

  logic [14:0] twiddle_re_magnitude;
  logic        twiddle_re_negative;
  logic [14:0] twiddle_im_magnitude;
  logic        twiddle_im_negative;
  logic [17:0] product_re;
  logic [17:0] product_im;
  logic        result_valid;
  logic [15:0] result_i;
  logic [15:0] result_q;

  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_data;

  assign radix2        = step == 3'd1;
  assign load_write    = in_valid && (state == IDLE || state == LOAD);
  assign pipeline_busy = read_en || (valid_stage != '0) || result_valid || write_en;
  assign start_pass    = state == FLUSH && !pipeline_busy && step != LAST_STEP;

  // shift for the coming pass, which must absorb a growth of up to 4 sqrt(2) in a radix-4
  // pass and 2 in the radix-2 pass
  always_comb begin
    if (step == 3'd0) begin
      next_shift = {1'b0, magnitude_seen[2]};
    end else if (magnitude_seen[2]) begin
      next_shift = 2'd3;
    end else if (magnitude_seen[1]) begin
      next_shift = 2'd2;
    end else begin
      next_shift = {1'b0, magnitude_seen[0]};
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      step        <= '0;
      shift       <= '0;
      exponent    <= '0;
      park_enable <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (in_valid) begin
            if (in_last) begin
              state <= FLUSH;
            end else begin
              state <= LOAD;
            end
            step        <= '0;
            exponent    <= '0;
            park_enable <= park;
            busy        <= 1'b1;
          end
        end
        LOAD: begin
          if (in_valid && in_last) begin
            state <= FLUSH;
          end
        end
        RUN: begin
          if (read_count == 9'd511) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (start_pass) begin
            state    <= RUN;
            step     <= step + 3'd1;
            shift    <= next_shift;
            exponent <= exponent + 5'(next_shift);
          end else if (!pipeline_busy) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // largest magnitude written, bits 12 to 14 of the ones' complement
  always_ff @(posedge clk) begin
    if (!rst_n || start_pass || (state == IDLE)) begin
      magnitude_seen <= '0;
    end else if (write_en) begin
      magnitude_seen <= magnitude_seen | (write_data[30:28] ^ {3{write_data[31]}}) | (write_data[14:12] ^ {3{write_data[15]}});
    end
  end

  // read side
  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en     <= 1'b0;
      valid_stage <= '0;
    end else begin
      read_en     <= state == RUN;
      valid_stage <= {valid_stage[3:1], read_en};
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN) begin
      read_addr    <= step_address(step, read_count);
      read_twiddle <= twiddle_exponent(step, read_count);
      read_first   <= radix2 ? !read_count[0] : (read_count[1:0] == 2'd0);
      read_last    <= radix2 ? read_count[0] : (read_count[1:0] == 2'd3);
    end
    first_stage <= {first_stage[1], read_first};
    last_stage  <= {last_stage[3:1], read_last};
  end

  // the held spectrum is read straight through, so tone data returns two cycles after the request
  assign memory_read_en   = busy ? read_en : tone_rd_en;
  assign memory_read_addr = busy ? read_addr : tone_rd_addr;
  assign tone_rd_data     = read_data;

  sram_512x32 u_fft_mem (
    .clk      (clk),
    .scan_mode(scan_mode),
    .p0_en    (write_en),
    .p0_we    (write_en),
    .p0_mask  (4'hf),
    .p0_addr  (write_addr),
    .p0_wdata (write_data),
    .p0_rdata (),
    .p1_en    (memory_read_en),
    .p1_addr  (memory_read_addr),
    .p1_rdata (read_data)
  );

  // twiddle, aligned with the read data
  fft_twiddle_rom u_twiddle_rom (
    .clk           (clk),
    .index         (read_twiddle),
    .real_magnitude(twiddle_re_magnitude),
    .real_negative (twiddle_re_negative),
    .imag_magnitude(twiddle_im_magnitude),
    .imag_negative (twiddle_im_negative)
  );

  fft_complex_multiplier u_multiplier (
    .clk                 (clk),
    .data_re             (read_data[31:16]),
    .data_im             (read_data[15:0]),
    .twiddle_re_magnitude(twiddle_re_magnitude),
    .twiddle_re_negative (twiddle_re_negative),
    .twiddle_im_magnitude(twiddle_im_magnitude),
    .twiddle_im_negative (twiddle_im_negative),
    .shift               (shift),
    .half_up             (first_stage[2]),
    .product_re          (product_re),
    .product_im          (product_im)
  );

  fft_butterfly u_butterfly (
    .clk      (clk),
    .rst_n    (rst_n),
    .radix2   (radix2),
    .in_valid (valid_stage[4]),
    .in_last  (last_stage[4]),
    .in_re    (product_re),
    .in_im    (product_im),
    .out_valid(result_valid),
    .out_i    (result_i),
    .out_q    (result_q)
  );

  // write side, load samples in digit-reversed order
  always_ff @(posedge clk) begin
    if (!rst_n || start_pass || (state == IDLE && !in_valid)) begin
      write_count <= '0;
    end else if (load_write || result_valid) begin
      write_count <= write_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en   <= 1'b0;
      park_wr_en <= 1'b0;
    end else begin
      write_en   <= load_write || result_valid;
      park_wr_en <= result_valid && park_enable && step == LAST_STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      write_addr <= step_address(3'd0, write_count);
      write_data <= {in_i, in_q};
    end else if (result_valid) begin
      write_addr <= step_address(step, write_count);
      write_data <= {result_i, result_q};
    end
  end

  // the last pass leaves bin k at address k
  assign park_wr_addr = write_addr;
  assign park_wr_data = write_data;

endmodule
