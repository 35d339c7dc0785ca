module sram_1024x8 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [0:0]  p0_mask,
  input  logic [9:0]  p0_addr,
  input  logic [7:0] p0_wdata,
  output logic [7:0] p0_rdata,
  input  logic        p1_en,
  input  logic [9:0]  p1_addr,
  output logic [7:0] p1_rdata
);

  logic [7:0] macro_dout0;
  logic [7:0] macro_dout1;
  logic        p0_read_pending;
  logic        p1_read_pending;

  // chip selects stay inactive while scan shifts
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0  (clk),
    .csb0  (!(p0_en && !scan_mode)),
    .web0  (!p0_we),
    .wmask0(p0_mask),
    .addr0 (p0_addr),
    .din0  (p0_wdata),
    .dout0 (macro_dout0),
    .clk1  (clk),
    .csb1  (!(p1_en && !scan_mode)),
    .addr1 (p1_addr),
    .dout1 (macro_dout1)
  );

  // read data lands straight in a register; it arrives after the falling edge
  always_ff @(posedge clk) begin
    p0_read_pending <= p0_en && !p0_we;
    p1_read_pending <= p1_en;
  end

  always_ff @(posedge clk) begin
    if (p0_read_pending) begin
      p0_rdata <= macro_dout0;
    end
    if (p1_read_pending) begin
      p1_rdata <= macro_dout1;
    end
  end

endmodule
