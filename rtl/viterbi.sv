module viterbi #(
  parameter int WRAP_STEPS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_soft,
  input  logic        in_block_start,
  input  logic        in_block_end,
  input  logic [11:0] in_coded_bits,
  output logic        busy,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_byte,
  output logic        out_block_last
);

  typedef enum logic [1:0] {
    FORWARD_IDLE,
    FORWARD_RUN,
    FORWARD_SEARCH,
    FORWARD_HANDOFF
  } forward_state_t;

  // metrics wrap, and the spread of six steps of the largest branch stays under half the range
  localparam int METRIC_WIDTH = 10;

  // cost of a soft level against the expected bit
  function automatic logic [5:0] bit_cost(input logic signed [6:0] level, input logic expected);
    if (expected) begin
      return level[6] ? 6'd0 : level[5:0];
    end
    return level[6] ? 6'(-level) : 6'd0;
  endfunction

  // pair waiting for its trellis step
  logic       pair_valid;
  logic [7:0] pair_soft;
  logic       pair_start;
  logic       pair_end;
  logic [5:0] pair_bytes;

  // forward engine
  forward_state_t forward_state;
  logic [1:0]  phase;
  logic [1:0]  load_bank;
  logic        last_step;
  logic        block_open;
  logic [5:0]  block_bytes;
  logic [8:0]  step_address;
  logic [8:0]  end_address;
  logic signed [6:0] pair_level [2];
  logic [6:0]  step_branch [4];
  logic [6:0]  branch_metric [4];
  logic [7:0]  branch_difference [4];
  logic        step_begin;
  logic        in_accept;

  // path metrics in four banks, held results and next operands
  logic [METRIC_WIDTH-1:0] metric [64];
  logic [METRIC_WIDTH-1:0] held_metric [16];
  logic [METRIC_WIDTH-1:0] bank_metric [16];
  logic [METRIC_WIDTH-1:0] operand [16];
  logic [METRIC_WIDTH-1:0] lower_metric [8];
  logic [METRIC_WIDTH-1:0] upper_metric [8];
  logic [7:0]  lower_decision;
  logic [7:0]  upper_decision;

  // best state search
  logic [3:0]  search_entry;
  logic        search_issue;
  logic        candidate_valid;
  logic [METRIC_WIDTH-1:0] candidate_metric;
  logic [5:0]  candidate_state;
  logic [METRIC_WIDTH-1:0] best_metric;
  logic [5:0]  best_state;
  logic [METRIC_WIDTH-1:0] candidate_lead;

  // survivor writes
  logic        survivor_write;
  logic [3:0]  survivor_mask;
  logic [8:0]  survivor_address;
  logic [7:0]  survivor_lower;
  logic [7:0]  survivor_upper;

  // traceback
  logic        traceback_start;
  logic        traceback_ready;
  logic        traceback_read;
  logic [8:0]  traceback_address;
  logic [63:0] traceback_data;

  // branch metrics of the waiting pair
  soft_level u_level_x (
    .code (pair_soft[3:0]),
    .level(pair_level[0])
  );

  soft_level u_level_y (
    .code (pair_soft[7:4]),
    .level(pair_level[1])
  );

  always_comb begin
    for (int pattern = 0; pattern < 4; pattern++) begin
      step_branch[pattern] = 7'(bit_cost(pair_level[0], pattern[1])) + 7'(bit_cost(pair_level[1], pattern[0]));
    end
  end

  assign in_accept  = in_valid && in_ready;
  assign step_begin = pair_valid
                      && ((forward_state == FORWARD_IDLE)
                          || (forward_state == FORWARD_RUN && phase == 2'd3 && !last_step));

  // the bank for the next cycle's butterflies
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      bank_metric[entry] = metric[{load_bank, 4'(entry)}];
    end
  end

  // eight butterflies a cycle
  for (genvar butterfly = 0; butterfly < 8; butterfly++) begin : g_butterfly
    localparam logic [2:0] INDEX = 3'(butterfly);

    logic [1:0] expected;
    logic [6:0] branch_match;
    logic [6:0] branch_other;
    logic [7:0] difference_match;
    logic [7:0] difference_other;

    assign expected     = {phase[1] ^ phase[0] ^ INDEX[2], phase[0] ^ INDEX[2] ^ INDEX[0]};
    assign branch_match = branch_metric[expected];
    assign branch_other = branch_metric[~expected];
    assign difference_match   = branch_difference[expected];
    assign difference_other   = branch_difference[~expected];

    viterbi_acs #(.METRIC_WIDTH(METRIC_WIDTH)) u_lower (
      .metric_zero      (operand[2 * butterfly]),
      .metric_one       (operand[2 * butterfly + 1]),
      .branch_zero      (branch_match),
      .branch_one       (branch_other),
      .branch_difference(difference_match),
      .metric           (lower_metric[butterfly]),
      .decision         (lower_decision[butterfly])
    );

    viterbi_acs #(.METRIC_WIDTH(METRIC_WIDTH)) u_upper (
      .metric_zero      (operand[2 * butterfly]),
      .metric_one       (operand[2 * butterfly + 1]),
      .branch_zero      (branch_other),
      .branch_one       (branch_match),
      .branch_difference(difference_other),
      .metric           (upper_metric[butterfly]),
      .decision         (upper_decision[butterfly])
    );
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      in_ready <= !in_accept && (step_begin || !pair_valid);
      if (in_accept) begin
        pair_valid <= 1'b1;
        pair_soft  <= in_soft;
        pair_start <= in_block_start;
        pair_end   <= in_block_end;
        pair_bytes <= in_coded_bits[9:4];
      end else if (step_begin) begin
        pair_valid <= 1'b0;
      end
    end
  end

  // trellis step control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_state   <= FORWARD_IDLE;
      phase           <= 2'd0;
      load_bank       <= 2'd0;
      last_step       <= 1'b0;
      block_open      <= 1'b0;
      step_address    <= '0;
      search_issue    <= 1'b0;
      candidate_valid <= 1'b0;
      traceback_start <= 1'b0;
      survivor_write  <= 1'b0;
      busy            <= 1'b0;
    end else begin
      traceback_start <= 1'b0;
      busy            <= block_open || pair_valid || (forward_state != FORWARD_IDLE)
                         || traceback_start || !traceback_ready;

      // survivors of the cycle's sixteen states
      survivor_write   <= (forward_state == FORWARD_RUN);
      survivor_mask    <= 4'b0001 << phase;
      survivor_address <= step_address;
      survivor_lower   <= lower_decision;
      survivor_upper   <= upper_decision;

      case (forward_state)
        FORWARD_IDLE: begin
          if (step_begin) begin
            forward_state <= FORWARD_RUN;
          end
        end

        FORWARD_RUN: begin
          phase     <= phase + 2'd1;
          load_bank <= phase + 2'd2;
          if (phase == 2'd3) begin
            step_address <= step_address + 9'd1;
            if (last_step) begin
              forward_state <= FORWARD_SEARCH;
              end_address   <= step_address;
              block_open    <= 1'b0;
              load_bank     <= 2'd0;
              search_entry  <= '0;
              search_issue  <= 1'b1;
            end else if (!pair_valid) begin
              forward_state <= FORWARD_IDLE;
              load_bank     <= 2'd0;
            end
          end
        end

        FORWARD_SEARCH: begin
          // one state a cycle through the bank select
          if (search_issue) begin
            candidate_metric <= bank_metric[search_entry];
            candidate_state  <= {load_bank, search_entry};
            {load_bank, search_entry} <= {load_bank, search_entry} + 6'd1;
            if ({load_bank, search_entry} == 6'd63) begin
              search_issue <= 1'b0;
            end
          end
          candidate_valid <= search_issue;
          if (candidate_valid) begin
            if (candidate_state == 6'd0 || candidate_lead[METRIC_WIDTH-1]) begin
              best_metric <= candidate_metric;
              best_state  <= candidate_state;
            end
            if (candidate_state == 6'd63) begin
              forward_state <= FORWARD_HANDOFF;
            end
          end
        end

        FORWARD_HANDOFF: begin
          if (traceback_ready) begin
            traceback_start <= 1'b1;
            forward_state   <= FORWARD_IDLE;
          end
        end

        default: begin
          forward_state <= FORWARD_IDLE;
        end
      endcase

      // step entry
      if (step_begin) begin
        phase     <= 2'd0;
        load_bank <= 2'd1;
        last_step <= pair_end;
        for (int pattern = 0; pattern < 4; pattern++) begin
          branch_metric[pattern]     <= step_branch[pattern];
          branch_difference[pattern] <= {1'b0, step_branch[pattern]} - {1'b0, step_branch[3 - pattern]};
        end
        if (pair_start) begin
          block_open  <= 1'b1;
          block_bytes <= pair_bytes;
        end
      end
    end
  end

  assign candidate_lead = candidate_metric - best_metric;

  // metric banks with the shuffle of new states
  always_ff @(posedge clk) begin
    if (forward_state == FORWARD_RUN) begin
      for (int butterfly = 0; butterfly < 8; butterfly++) begin
        case (phase)
          2'd0: begin
            metric[butterfly]      <= lower_metric[butterfly];
            held_metric[butterfly] <= upper_metric[butterfly];
          end
          2'd1: begin
            metric[8 + butterfly]      <= lower_metric[butterfly];
            held_metric[8 + butterfly] <= upper_metric[butterfly];
          end
          2'd2: begin
            metric[16 + butterfly]     <= lower_metric[butterfly];
            metric[32 + butterfly]     <= held_metric[butterfly];
            metric[40 + butterfly]     <= held_metric[8 + butterfly];
            held_metric[butterfly]     <= upper_metric[butterfly];
          end
          default: begin
            metric[24 + butterfly] <= lower_metric[butterfly];
            metric[48 + butterfly] <= held_metric[butterfly];
            metric[56 + butterfly] <= upper_metric[butterfly];
          end
        endcase
      end
    end

    // operands come from the bank a cycle ahead, which keeps the select out of the loop
    for (int entry = 0; entry < 16; entry++) begin
      operand[entry] <= bank_metric[entry];
    end

    // equal metrics at the first step of a block
    if (step_begin && pair_start) begin
      for (int state = 0; state < 64; state++) begin
        metric[state] <= '0;
      end
      for (int entry = 0; entry < 16; entry++) begin
        operand[entry] <= '0;
      end
    end
  end

  viterbi_traceback #(.WRAP_STEPS(WRAP_STEPS)) u_traceback (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (traceback_start),
    .start_state   (best_state),
    .end_address   (end_address),
    .block_bytes   (block_bytes),
    .ready         (traceback_ready),
    .read_enable   (traceback_read),
    .read_address  (traceback_address),
    .read_data     (traceback_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_byte      (out_byte),
    .out_block_last(out_block_last)
  );

  // survivor bits of states 0 to 31 and 32 to 63, one byte lane per cycle
  sram_512x32 u_surv0 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .p0_en    (survivor_write),
    .p0_we    (survivor_write),
    .p0_mask  (survivor_mask),
    .p0_addr  (survivor_address),
    .p0_wdata ({4{survivor_lower}}),
    .p0_rdata (),
    .p1_en    (traceback_read),
    .p1_addr  (traceback_address),
    .p1_rdata (traceback_data[31:0])
  );

  sram_512x32 u_surv1 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .p0_en    (survivor_write),
    .p0_we    (survivor_write),
    .p0_mask  (survivor_mask),
    .p0_addr  (survivor_address),
    .p0_wdata ({4{survivor_upper}}),
    .p0_rdata (),
    .p1_en    (traceback_read),
    .p1_addr  (traceback_address),
    .p1_rdata (traceback_data[63:32])
  );

endmodule
