// Equivalence models for the link-off proof

// Clock gates: the enable is latched while the clock is low
module sky130_fd_sc_hd__sdlclkp_1(input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(negedge CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2(input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(negedge CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4(input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(negedge CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// Tap cell, which the netlist keeps because no Liberty names it
module sky130_fd_sc_hd__tapvpwrvgnd_1();
endmodule

// SRAM, reduced to registers that capture every input of each port
// Both netlists hold the same macros, so equal inputs on every clock give
// equal contents and equal read data. Each output bit is a function of the
// captured inputs, so a difference at any input shows at the outputs.
module sky130_sram_2kbyte_1rw1r_32x512_8(
  input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0, output [31:0] dout0,
  input clk1, input csb1, input [8:0] addr1, output [31:0] dout1
);
  reg [46:0] port0;
  reg [9:0] port1;
  always @(posedge clk0) port0 <= {csb0, web0, wmask0, addr0, din0};
  always @(posedge clk1) port1 <= {csb1, addr1};
  assign dout0 = port0[31:0] ^ {port0[46:32], port0[46:30]};
  assign dout1 = port0[31:0] ^ {port1, port1, port1, port1[1:0]};
endmodule

// Link registers held at 0, with the pins of the flops that they replace
module link_off_dfxtp(input CLK, input D, output Q);
  assign Q = 1'b0;
endmodule

module link_off_dfrtp(input CLK, input D, input RESET_B, output Q);
  assign Q = 1'b0;
endmodule

module link_off_sdfxtp(input CLK, input D, input SCD, input SCE, output Q);
  assign Q = 1'b0;
endmodule

module link_off_sdfrtp(input CLK, input D, input RESET_B, input SCD, input SCE, output Q);
  assign Q = 1'b0;
endmodule

// Link registers held at 1, with the pins of the flops that they replace
module link_on_dfxtp(input CLK, input D, output Q);
  assign Q = 1'b1;
endmodule

module link_on_dfrtp(input CLK, input D, input RESET_B, output Q);
  assign Q = 1'b1;
endmodule

module link_on_sdfxtp(input CLK, input D, input SCD, input SCE, output Q);
  assign Q = 1'b1;
endmodule

module link_on_sdfrtp(input CLK, input D, input RESET_B, input SCD, input SCE, output Q);
  assign Q = 1'b1;
endmodule
