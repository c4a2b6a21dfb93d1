// Reset synchronizer

module reset_sync (
  input  clk,
  input  rst_n_in,
  input  scan_mode,
  output rst_n_out
);

  reg first_stage;
  reg second_stage;

  // Assert at once, release on the second rising edge
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Let the pin drive the reset in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : second_stage;

endmodule
