module viterbi_traceback #(
  parameter int WRAP_STEPS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [5:0]  start_state,
  input  logic [8:0]  end_address,
  input  logic [5:0]  block_bytes,
  output logic        ready,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_byte,
  output logic        out_block_last
);

  localparam int MAX_BYTES = 36;

  // survivor reads
  logic [8:0] reads_left;
  logic       read_stage1;
  logic       read_stage2;

  // path through the survivors
  logic [5:0] path_state;
  logic [5:0] skip_left;
  logic [2:0] bit_count;
  logic [7:0] byte_shift;
  logic [5:0] byte_index;
  logic       decision;
  logic       decoded_bit;

  // decoded bytes of one block
  logic [7:0] decoded [MAX_BYTES];
  logic       sending;
  logic [5:0] send_index;
  logic [5:0] last_index;

  assign decision    = read_data[path_state];
  assign decoded_bit = path_state[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready       <= 1'b1;
      reads_left  <= '0;
      read_enable <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      sending     <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      read_stage1 <= read_enable;
      read_stage2 <= read_stage1;

      // block setup
      if (start && ready) begin
        ready        <= 1'b0;
        reads_left   <= 9'(WRAP_STEPS) + {block_bytes, 3'd0};
        read_address <= end_address;
        path_state   <= start_state;
        skip_left    <= 6'(WRAP_STEPS);
        bit_count    <= '0;
        byte_index   <= block_bytes - 6'd1;
        last_index   <= block_bytes - 6'd1;
      end

      // one survivor word a cycle, newest first
      read_enable <= (reads_left != 9'd0);
      if (read_enable) begin
        read_address <= read_address - 9'd1;
      end
      if (reads_left != 9'd0) begin
        reads_left <= reads_left - 9'd1;
      end

      // trace one step back
      if (read_stage2) begin
        path_state <= {path_state[4:0], decision};
        if (skip_left != 6'd0) begin
          skip_left <= skip_left - 6'd1;
        end else begin
          byte_shift <= {decoded_bit, byte_shift[7:1]};
          bit_count  <= bit_count + 3'd1;
          if (bit_count == 3'd7) begin
            decoded[byte_index] <= {decoded_bit, byte_shift[7:1]};
            byte_index          <= byte_index - 6'd1;
            if (byte_index == 6'd0) begin
              sending    <= 1'b1;
              send_index <= '0;
            end
          end
        end
      end

      // bytes leave in order
      if (sending && (!out_valid || out_ready)) begin
        out_valid      <= 1'b1;
        out_byte       <= decoded[send_index];
        out_block_last <= (send_index == last_index);
        send_index     <= send_index + 6'd1;
        if (send_index == last_index) begin
          sending <= 1'b0;
        end
      end else if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
      if (out_valid && out_ready && out_block_last) begin
        ready <= 1'b1;
      end
    end
  end

endmodule
