// SRAM macro model for simulation

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  // Output delay after the falling edge, in time units of the bench
  parameter OUTPUT_DELAY = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [8:0] addr0;
  input [31:0] din0;
  output reg [31:0] dout0;
  input clk1;
  input csb1;
  input [8:0] addr1;
  output reg [31:0] dout1;

  reg [31:0] memory [0:511];

  reg select0;
  reg write0;
  reg [3:0] mask0;
  reg [8:0] address0;
  reg [31:0] data0;
  reg select1;
  reg [8:0] address1;

  // Register port 0 at the rising edge
  always @(posedge clk0) begin
    select0 <= ~csb0;
    write0 <= ~web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  // Write or read port 0 at the falling edge
  always @(negedge clk0) begin
    if (select0 && write0) begin
      if (mask0[0]) memory[address0][7:0] <= data0[7:0];
      if (mask0[1]) memory[address0][15:8] <= data0[15:8];
      if (mask0[2]) memory[address0][23:16] <= data0[23:16];
      if (mask0[3]) memory[address0][31:24] <= data0[31:24];
    end
    if (select0 && !write0) begin
      dout0 <= #(OUTPUT_DELAY) memory[address0];
    end
  end

  // Register port 1 at the rising edge
  always @(posedge clk1) begin
    select1 <= ~csb1;
    address1 <= addr1;
  end

  // Read port 1 at the falling edge
  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= #(OUTPUT_DELAY) memory[address1];
    end
  end

endmodule
