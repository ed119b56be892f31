// Behavioural body of the sky130 OpenRAM 1rw1r macros
`ifndef SRAM_1RW1R_MODEL_V
`define SRAM_1RW1R_MODEL_V
`timescale 1ns/1ps

module sram_1rw1r_model #(
  parameter NUM_WMASKS = 4,
  parameter DATA_WIDTH = 32,
  parameter ADDR_WIDTH = 9,
  parameter RAM_DEPTH = 1 << ADDR_WIDTH,
  parameter DELAY = 3,
  parameter T_HOLD = 1
) (
  input clk0,
  input csb0,
  input web0,
  input [NUM_WMASKS-1:0] wmask0,
  input [ADDR_WIDTH-1:0] addr0,
  input [DATA_WIDTH-1:0] din0,
  output reg [DATA_WIDTH-1:0] dout0,
  input clk1,
  input csb1,
  input [ADDR_WIDTH-1:0] addr1,
  output reg [DATA_WIDTH-1:0] dout1
);

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg csb0_q;
  reg web0_q;
  reg [NUM_WMASKS-1:0] wmask0_q;
  reg [ADDR_WIDTH-1:0] addr0_q;
  reg [DATA_WIDTH-1:0] din0_q;
  reg csb1_q;
  reg [ADDR_WIDTH-1:0] addr1_q;
  realtime edge0;
  realtime edge1;

  // An undefined word is X in a four-state simulator. A two-state simulator
  // turns the X into a constant, so a scrambler is mixed in to keep a design
  // from relying on what an undefined read happens to return.
  reg [31:0] scramble;

  initial begin
    scramble = 32'h6d2b_79f5;
    edge0 = -1.0;
    edge1 = -2.0;
  end

  function [DATA_WIDTH-1:0] undefined_word;
    input dummy;
    integer bit_index;
    begin
      scramble = scramble ^ (scramble << 13);
      scramble = scramble ^ (scramble >> 17);
      scramble = scramble ^ (scramble << 5);
      for (bit_index = 0; bit_index < DATA_WIDTH; bit_index = bit_index + 1)
        undefined_word[bit_index] = scramble[bit_index % 32] ^ 1'bx;
    end
  endfunction

  // Port 0, read and write
  always @(posedge clk0) begin
    csb0_q = csb0;
    web0_q = web0;
    wmask0_q = wmask0;
    addr0_q = addr0;
    din0_q = din0;
    edge0 = $realtime;
    dout0 <= #(T_HOLD) undefined_word(1'b0);
  end

  always @(negedge clk0) begin : port0_access
    integer byte_index;
    integer word_index;
    if (csb0_q !== 1'b1) begin
      if (csb0_q === 1'b0 && web0_q === 1'b1)
        dout0 <= #(DELAY) ((^addr0_q) === 1'bx) ? undefined_word(1'b0) : mem[addr0_q];
      else if (web0_q !== 1'b1)
        dout0 <= #(DELAY) undefined_word(1'b0);

      // A write whose select, enable or address is unknown may have hit any word
      if (web0_q !== 1'b1) begin
        if (csb0_q === 1'b0 && web0_q === 1'b0 && (^addr0_q) !== 1'bx) begin
          for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1)
            if (wmask0_q[byte_index] === 1'b1)
              mem[addr0_q][byte_index*8 +: 8] = din0_q[byte_index*8 +: 8];
            else if (wmask0_q[byte_index] !== 1'b0)
              mem[addr0_q][byte_index*8 +: 8] = 8'bx;
        end else if ((^wmask0_q) === 1'bx || wmask0_q != 0) begin
          for (word_index = 0; word_index < RAM_DEPTH; word_index = word_index + 1)
            mem[word_index] = {DATA_WIDTH{1'bx}};
        end
      end
    end
  end

  // Port 1, read only
  always @(posedge clk1) begin
    csb1_q = csb1;
    addr1_q = addr1;
    edge1 = $realtime;
    dout1 <= #(T_HOLD) undefined_word(1'b0);
  end

  // A read of the word that port 0 writes at the same edge returns an
  // undefined word, whatever the write mask.
  always @(negedge clk1) begin
    if (csb1_q !== 1'b1) begin
      if (csb1_q !== 1'b0 || (^addr1_q) === 1'bx)
        dout1 <= #(DELAY) undefined_word(1'b0);
      else if (edge0 == edge1 && csb0_q !== 1'b1 && web0_q !== 1'b1 && addr0_q == addr1_q)
        dout1 <= #(DELAY) undefined_word(1'b0);
      else if (edge0 == edge1 && csb0_q !== 1'b1 && web0_q !== 1'b1 && (^addr0_q) === 1'bx)
        dout1 <= #(DELAY) undefined_word(1'b0);
      else
        dout1 <= #(DELAY) mem[addr1_q];
    end
  end

endmodule

`endif
