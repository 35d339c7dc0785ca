module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  // stand-in for shift mode, in which both chip selects stay inactive
  assign dout0 = 32'bx;
  assign dout1 = 32'bx;

  always @(posedge clk0) begin
    if (csb0 !== 1'b1) $error("%m port 0 selected");
  end

  always @(posedge clk1) begin
    if (csb1 !== 1'b1) $error("%m port 1 selected");
  end

endmodule
