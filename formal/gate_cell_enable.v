// Clock gate cell as an enable

// GCLK carries the gate's enable rather than a clock. formal/prove_gate.tcl
// moves every flop on GCLK to CLK with GCLK as its enable.
module sky130_fd_sc_hd__sdlclkp_4 (
  input CLK,
  input GATE,
  input SCE,
  output GCLK
);

  assign GCLK = GATE | SCE;

endmodule
