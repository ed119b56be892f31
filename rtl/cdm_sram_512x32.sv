// 512 x 32 SRAM, read-write port 0 and read port 1 on one clock

module cdm_sram_512x32 (
  input  logic        clk,
  input  logic        select0,
  input  logic        write0,
  input  logic [3:0]  mask0,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  input  logic        select1,
  input  logic [8:0]  address1,
  output logic [31:0] read_data1
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~select0),
    .web0   (~write0),
    .wmask0 (mask0),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data0),
    .clk1   (clk),
    .csb1   (~select1),
    .addr1  (address1),
    .dout1  (read_data1)
  );

endmodule
