// Register delay line

module delay_line #(
  parameter WIDTH = 1,
  parameter STAGES = 1
) (
  input clk,
  input [WIDTH-1:0] in_data,
  output [WIDTH-1:0] out_data
);

  reg [WIDTH*STAGES-1:0] stages;

  // Shift one stage a clock
  generate
    if (STAGES == 1) begin : single
      always @(posedge clk) begin
        stages <= in_data;
      end
    end else begin : chain
      always @(posedge clk) begin
        stages <= {stages[WIDTH*(STAGES-1)-1:0], in_data};
      end
    end
  endgenerate

  assign out_data = stages[WIDTH*STAGES-1 -: WIDTH];

endmodule
