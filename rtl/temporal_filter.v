// Temporal filter

module temporal_filter #(
  parameter WINDOW = 5,
  parameter SHORT = 0
) (
  input clk,
  input rst_n,
  input scan_en,
  input cfg_load,
  input [169:0] cfg_knots,
  input [23:0] cfg_thresholds,
  input [8:0] cfg_ratio,
  input in_valid,
  input in_row_start,
  input [23:0] in_current,
  input in_history_valid,
  input [31:0] in_history,
  input [11:0] in_tag,
  output out_valid,
  output [23:0] out_pixels,
  output [7:0] out_motion,
  output [11:0] out_tag
);

  // Track the pairs in the pipeline
  reg [11:2] valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= 10'd0;
    else
      valid <= {valid[10:2], in_valid};
  end

  wire pipeline_busy = in_valid | (|valid[10:2]);

  // Gate the datapath while no pair is in flight
  wire pipe_clk;

  clock_gate u_pipe_gate (
    .clk(clk),
    .enable(pipeline_busy),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // Copy the noise configuration at the copy point
  wire shadow_clk;

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(cfg_load),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  wire [169:0] knots;
  reg [23:0] thresholds;
  wire [8:0] ratio;

  genvar knot;
  generate
    for (knot = 0; knot < 17; knot = knot + 1) begin : knot_shadow
      reg [9:0] value;

      always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n)
          value <= 16 + 4 * knot;
        else
          value <= cfg_knots[10*knot +: 10];
      end

      assign knots[10*knot +: 10] = value;
    end
  endgenerate

  always @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n)
      thresholds <= {8'h40, 8'h20, 8'h10};
    else
      thresholds <= cfg_thresholds;
  end

  generate
    if (SHORT) begin : ratio_shadow
      reg [8:0] value;

      always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n)
          value <= 9'h100;
        else
          value <= cfg_ratio;
      end

      assign ratio = value;
    end else begin : no_ratio
      assign ratio = 9'd0;
    end
  endgenerate

  // Use the current pair where no history word came
  wire [23:0] history = in_history_valid ? in_history[23:0] : in_current;
  wire [7:0] count = in_history_valid ? in_history[31:24] : 8'hFF;
  wire signed [12:0] difference0 = $signed({1'b0, in_current[11:0]}) - $signed({1'b0, history[11:0]});
  wire signed [12:0] difference1 = $signed({1'b0, in_current[23:12]}) - $signed({1'b0, history[23:12]});

  // Mark the segment edges
  wire segment_start = in_row_start | ~valid[2];
  wire segment_end = ~in_valid | in_row_start;

  // Sum the window at edge t+6
  wire [14:0] sad0;
  wire [14:0] sad1;

  window_sad #(
    .WINDOW(WINDOW)
  ) u_window (
    .clk(pipe_clk),
    .in_difference({difference1, difference0}),
    .in_segment_start(segment_start),
    .in_segment_end(segment_end),
    .out_sad0(sad0),
    .out_sad1(sad1)
  );

  // Derive the limits at edge t+6
  wire [13:0] lane0_limit0;
  wire [13:0] lane0_limit1;
  wire [13:0] lane0_limit2;
  wire [13:0] lane1_limit0;
  wire [13:0] lane1_limit1;
  wire [13:0] lane1_limit2;

  noise_model #(
    .SHORT(SHORT)
  ) u_noise0 (
    .clk(pipe_clk),
    .knots(knots),
    .thresholds(thresholds),
    .ratio(ratio),
    .in_history(history[11:0]),
    .out_limit0(lane0_limit0),
    .out_limit1(lane0_limit1),
    .out_limit2(lane0_limit2)
  );

  noise_model #(
    .SHORT(SHORT)
  ) u_noise1 (
    .clk(pipe_clk),
    .knots(knots),
    .thresholds(thresholds),
    .ratio(ratio),
    .in_history(history[23:12]),
    .out_limit0(lane1_limit0),
    .out_limit1(lane1_limit1),
    .out_limit2(lane1_limit2)
  );

  // Count the limits that each SAD exceeds
  wire [1:0] weight0 = (sad0 > lane0_limit0) + (sad0 > lane0_limit1) + (sad0 > lane0_limit2);
  wire [1:0] weight1 = (sad1 > lane1_limit0) + (sad1 > lane1_limit1) + (sad1 > lane1_limit2);

  // Bring the counts and row start to edge t+6
  wire [7:0] count_6;
  wire row_start_6;

  delay_line #(
    .WIDTH(9),
    .STAGES(5)
  ) u_loop_delay (
    .clk(pipe_clk),
    .in_data({in_row_start, count}),
    .out_data({row_start_6, count_6})
  );

  // Run the motion loop, at edge t+8 for the short exposure and t+9 for the long
  wire [3:0] loop_motion0;
  wire [3:0] loop_motion1;

  motion_loop #(
    .INPUT_STAGES(SHORT ? 0 : 1)
  ) u_motion_loop (
    .clk(pipe_clk),
    .rst_n(rst_n),
    .in_valid(valid[6]),
    .in_row_start(row_start_6),
    .in_weight0(weight0),
    .in_count0(count_6[3:0]),
    .in_weight1(weight1),
    .in_count1(count_6[7:4]),
    .out_motion0(loop_motion0),
    .out_motion1(loop_motion1)
  );

  // Align the motion states at edge t+9
  wire [7:0] motion_9;

  generate
    if (SHORT) begin : motion_align
      delay_line #(
        .WIDTH(8),
        .STAGES(1)
      ) u_motion_delay (
        .clk(pipe_clk),
        .in_data({loop_motion1, loop_motion0}),
        .out_data(motion_9)
      );
    end else begin : motion_direct
      assign motion_9 = {loop_motion1, loop_motion0};
    end
  endgenerate

  // Carry the differences to edge t+9 and the history to edge t+10
  wire [25:0] difference_9;
  wire [23:0] history_10;

  delay_line #(
    .WIDTH(26),
    .STAGES(8)
  ) u_difference_delay (
    .clk(pipe_clk),
    .in_data({difference1, difference0}),
    .out_data(difference_9)
  );

  delay_line #(
    .WIDTH(24),
    .STAGES(9)
  ) u_history_delay (
    .clk(pipe_clk),
    .in_data(history),
    .out_data(history_10)
  );

  // Scale the differences by the blend fraction
  wire [4:0] alpha0 = motion_9[3:0] + 5'd1;
  wire [4:0] alpha1 = motion_9[7:4] + 5'd1;
  reg signed [17:0] blend0;
  reg signed [17:0] blend1;
  reg [7:0] motion_10;

  always @(posedge pipe_clk) begin
    blend0 <= $signed(difference_9[12:0]) * $signed({1'b0, alpha0}) + 18'sd8;
    blend1 <= $signed(difference_9[25:13]) * $signed({1'b0, alpha1}) + 18'sd8;
    motion_10 <= motion_9;
  end

  // Move the history toward the current pixels
  wire [13:0] pixel0 = $signed({2'b00, history_10[11:0]}) + (blend0 >>> 4);
  wire [13:0] pixel1 = $signed({2'b00, history_10[23:12]}) + (blend1 >>> 4);
  reg [23:0] pixels;
  reg [7:0] motion;

  always @(posedge pipe_clk) begin
    pixels <= {pixel1[11:0], pixel0[11:0]};
    motion <= motion_10;
  end

  // Pass the tag alongside
  delay_line #(
    .WIDTH(12),
    .STAGES(10)
  ) u_tag_delay (
    .clk(pipe_clk),
    .in_data(in_tag),
    .out_data(out_tag)
  );

  assign out_valid = valid[11];
  assign out_pixels = pixels;
  assign out_motion = motion;

endmodule
