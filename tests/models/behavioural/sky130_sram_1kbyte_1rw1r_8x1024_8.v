`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input            clk0,
  input            csb0,
  input            web0,
  input      [0:0] wmask0,
  input      [9:0] addr0,
  input      [7:0] din0,
  output reg [7:0] dout0,
  input            clk1,
  input            csb1,
  input      [9:0] addr1,
  output reg [7:0] dout1
);

  // read data turns unknown 1 ns after the rising edge and is valid 3 ns after the falling edge
  parameter HOLD_NS = 1;
  parameter DELAY_NS = 3;

  reg [7:0] memory [0:1023];

  reg       select0;
  reg       write0;
  reg [0:0] mask0;
  reg [9:0] address0;
  reg [7:0] data0;
  reg       select1;
  reg [9:0] address1;

  // inputs registered on the rising edge
  always @(posedge clk0) begin
    select0  = !csb0;
    write0   = !web0;
    mask0    = wmask0;
    address0 = addr0;
    data0    = din0;
    dout0 <= #(HOLD_NS) 8'bx;
  end

  always @(posedge clk1) begin
    select1  = !csb1;
    address1 = addr1;
    dout1 <= #(HOLD_NS) 8'bx;
  end

  // write and read after the falling edge
  always @(negedge clk0) begin
    if (select0 && write0 && mask0 === 1'b1) begin
      memory[address0] = data0;
    end else if (select0 && write0 && mask0 !== 1'b0) begin
      memory[address0] = 8'bx;
    end
    if (select0 && !write0) begin
      dout0 <= #(DELAY_NS) memory[address0];
    end
  end

  // port 1 reading the word that port 0 writes gets an unknown word
  always @(negedge clk1) begin
    if (select1 && select0 && write0 && address1 == address0) begin
      dout1 <= #(DELAY_NS) 8'bx;
    end else if (select1) begin
      dout1 <= #(DELAY_NS) memory[address1];
    end
  end

endmodule
