// Noise model and limits

module noise_model #(
  parameter SHORT = 0
) (
  input clk,
  input [169:0] knots,
  input [23:0] thresholds,
  input [8:0] ratio,
  input [11:0] in_history,
  output [13:0] out_limit0,
  output [13:0] out_limit1,
  output [13:0] out_limit2
);

  // Register the two knots around the history level
  wire [3:0] segment = in_history[11:8];
  reg [9:0] knot_low;
  reg [9:0] knot_high;
  reg [7:0] fraction;
  reg [8:0] complement;

  always @(posedge clk) begin
    knot_low <= knots[10*segment +: 10];
    knot_high <= knots[10*segment+10 +: 10];
    fraction <= in_history[7:0];
    complement <= 9'd256 - in_history[7:0];
  end

  // Weigh each knot by its distance to the level
  // The sum equals knot_low * 256 + (knot_high - knot_low) * fraction
  // exactly, and leaves no subtraction in front of the multipliers.
  reg [18:0] low_part;
  reg [17:0] high_part;

  always @(posedge clk) begin
    low_part <= knot_low * complement;
    high_part <= knot_high * fraction;
  end

  // Interpolate between the knots
  wire [18:0] interpolated = low_part + high_part;
  reg [9:0] sigma;

  always @(posedge clk) begin
    sigma <= interpolated[17:8];
  end

  // Scale the short exposure's sigma by the exposure ratio
  reg [9:0] scaled_sigma;

  generate
    if (SHORT) begin : scaled
      wire [18:0] product = sigma * ratio;

      always @(posedge clk) begin
        scaled_sigma <= (product[18:14] != 5'd0) ? 10'd1023 : product[13:4];
      end
    end else begin : unscaled
      always @(posedge clk) begin
        scaled_sigma <= sigma;
      end
    end
  endgenerate

  // Multiply sigma by the three thresholds
  wire [17:0] product0 = scaled_sigma * thresholds[7:0];
  wire [17:0] product1 = scaled_sigma * thresholds[15:8];
  wire [17:0] product2 = scaled_sigma * thresholds[23:16];
  reg [13:0] limit0;
  reg [13:0] limit1;
  reg [13:0] limit2;

  always @(posedge clk) begin
    limit0 <= product0[17:4];
    limit1 <= product1[17:4];
    limit2 <= product2[17:4];
  end

  assign out_limit0 = limit0;
  assign out_limit1 = limit1;
  assign out_limit2 = limit2;

endmodule
