// Clock gate

module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
