// SRAM wrapper, 512 x 32

module sram_512x32 (
  input clk,
  input write_enable,
  input [8:0] write_address,
  input [31:0] write_data,
  input read_enable,
  input [8:0] read_address,
  output [31:0] read_data
);

  wire [31:0] unused_read_data;

  // Port 0 writes whole words, port 1 reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(~write_enable),
    .web0(~write_enable),
    .wmask0(4'hF),
    .addr0(write_address),
    .din0(write_data),
    .dout0(unused_read_data),
    .clk1(clk),
    .csb1(~read_enable),
    .addr1(read_address),
    .dout1(read_data)
  );

endmodule
