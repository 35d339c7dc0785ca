module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic clear_n;

  // the stages shift in the chains, so the raw reset is kept off them in shift mode
  assign clear_n = rst_in_n || scan_mode;

  // scan_mode holds the domain out of reset while chains shift
  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stage1 <= rst_in_n;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = stage2 || scan_mode;

endmodule
