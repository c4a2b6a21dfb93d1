// Window sum of absolute differences

module window_sad #(
  parameter WINDOW = 5
) (
  input clk,
  input [25:0] in_difference,
  input in_segment_start,
  input in_segment_end,
  output [14:0] out_sad0,
  output [14:0] out_sad1
);

  // Take the absolute differences of the arriving pair
  wire signed [12:0] difference0 = in_difference[12:0];
  wire signed [12:0] difference1 = in_difference[25:13];
  wire [12:0] magnitude0 = difference0[12] ? -difference0 : difference0;
  wire [12:0] magnitude1 = difference1[12] ? -difference1 : difference1;

  // Shift the pairs through five taps
  reg [11:0] distance0 [0:4];
  reg [11:0] distance1 [0:4];
  reg [12:0] pair_sum [1:4];
  reg segment_start [0:4];
  reg segment_end [1:4];
  integer tap;

  // The end mark of a pair is known only from the clock after it, so it
  // enters at the second tap.
  always @(posedge clk) begin
    distance0[0] <= magnitude0[11:0];
    distance1[0] <= magnitude1[11:0];
    segment_start[0] <= in_segment_start;
    pair_sum[1] <= distance0[0] + distance1[0];
    segment_end[1] <= in_segment_end;
    for (tap = 1; tap < 5; tap = tap + 1) begin
      distance0[tap] <= distance0[tap-1];
      distance1[tap] <= distance1[tap-1];
      segment_start[tap] <= segment_start[tap-1];
    end
    for (tap = 2; tap < 5; tap = tap + 1) begin
      pair_sum[tap] <= pair_sum[tap-1];
      segment_end[tap] <= segment_end[tap-1];
    end
  end

  // Name the pairs around the centre pair k
  wire [11:0] even_next2 = distance0[0];
  wire [11:0] even_next = distance0[1];
  wire [11:0] odd_next = distance1[1];
  wire [12:0] sum_next = pair_sum[1];
  wire [11:0] even_centre = distance0[2];
  wire [11:0] odd_centre = distance1[2];
  wire [12:0] sum_centre = pair_sum[2];
  wire [11:0] even_previous = distance0[3];
  wire [11:0] odd_previous = distance1[3];
  wire [12:0] sum_previous = pair_sum[3];
  wire [11:0] odd_previous2 = distance1[4];
  wire start_centre = segment_start[2];
  wire start_previous = segment_start[3];
  wire end_centre = segment_end[2];
  wire end_next = segment_end[1];

  // Replace taps beyond the segment by its edge pixels
  wire [12:0] double_even_centre = {even_centre, 1'b0};
  wire [12:0] double_odd_centre = {odd_centre, 1'b0};
  wire [11:0] left1 = start_centre ? even_centre : odd_previous;
  wire [12:0] left2 = start_centre ? double_even_centre : sum_previous;
  wire [11:0] left3 = start_centre ? even_centre : start_previous ? even_previous : odd_previous2;
  wire [11:0] right1 = end_centre ? odd_centre : even_next;
  wire [12:0] right2 = end_centre ? double_odd_centre : sum_next;
  wire [11:0] right3 = end_centre ? odd_centre : end_next ? odd_next : even_next2;

  // Add the clamped taps in two stages
  reg [14:0] partial0_low;
  reg [14:0] partial0_high;
  reg [14:0] partial1_low;
  reg [14:0] partial1_high;
  reg [14:0] sad0;
  reg [14:0] sad1;

  generate
    if (WINDOW == 3) begin : taps3
      always @(posedge clk) begin
        partial0_low <= left1;
        partial0_high <= sum_centre;
        partial1_low <= sum_centre;
        partial1_high <= right1;
      end
    end else if (WINDOW == 5) begin : taps5
      always @(posedge clk) begin
        partial0_low <= left2 + sum_centre;
        partial0_high <= right1;
        partial1_low <= left1 + sum_centre;
        partial1_high <= right2;
      end
    end else begin : taps7
      always @(posedge clk) begin
        partial0_low <= left3 + left2;
        partial0_high <= sum_centre + right2;
        partial1_low <= left2 + sum_centre;
        partial1_high <= right2 + right3;
      end
    end
  endgenerate

  always @(posedge clk) begin
    sad0 <= partial0_low + partial0_high;
    sad1 <= partial1_low + partial1_high;
  end

  assign out_sad0 = sad0;
  assign out_sad1 = sad1;

endmodule
