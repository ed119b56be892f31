// 256 x 32 SRAM, read-write port 0 only

module cdm_sram_256x32 (
  input  logic        clk,
  input  logic        select0,
  input  logic        write0,
  input  logic [3:0]  mask0,
  input  logic [7:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0
);

  logic [31:0] unused_data1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~select0),
    .web0   (~write0),
    .wmask0 (mask0),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_data1)
  );

endmodule
