// HDR merge

module hdr_merge (
  input clk,
  input rst_n,
  input scan_en,
  input [8:0] cfg_ratio,
  input [11:0] cfg_knee,
  input [7:0] cfg_slope,
  input [3:0] cfg_motion_limit,
  input in_valid,
  input [23:0] in_long,
  input [7:0] in_long_motion,
  input [23:0] in_short,
  input [7:0] in_short_motion,
  input [11:0] in_tag,
  output reg mrg_out_valid,
  output reg [31:0] mrg_out_data,
  output reg [9:0] mrg_out_row,
  output reg mrg_out_start,
  output reg mrg_out_end
);

  // Track the pairs in the pipeline
  reg [15:12] valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 4'd0;
      mrg_out_valid <= 1'b0;
    end else begin
      valid <= {valid[14:12], in_valid};
      mrg_out_valid <= valid[15];
    end
  end

  wire pipeline_busy = in_valid | (|valid);

  // Gate the datapath between rows
  wire pipe_clk;

  clock_gate u_pipe_gate (
    .clk(clk),
    .enable(pipeline_busy),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // Register the filtered pairs
  reg [23:0] long_12;
  reg [23:0] short_12;
  reg [7:0] long_motion_12;
  reg [7:0] short_motion_12;
  reg [11:0] tag_12;

  always @(posedge pipe_clk) begin
    long_12 <= in_long;
    short_12 <= in_short;
    long_motion_12 <= in_long_motion;
    short_motion_12 <= in_short_motion;
    tag_12 <= in_tag;
  end

  // Carry the long pixels and the tag to the output
  wire [23:0] long_15;
  wire [11:0] tag_15;

  delay_line #(
    .WIDTH(36),
    .STAGES(3)
  ) u_long_delay (
    .clk(pipe_clk),
    .in_data({tag_12, long_12}),
    .out_data({tag_15, long_15})
  );

  wire [31:0] merged;

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : merge_lane
      wire [11:0] long_pixel = long_12[12*lane +: 12];
      wire [11:0] short_pixel = short_12[12*lane +: 12];
      wire [3:0] long_motion = long_motion_12[4*lane +: 4];
      wire [3:0] short_motion = short_motion_12[4*lane +: 4];

      // Scale the short pixel by the exposure ratio
      reg [20:0] product_13;

      // Measure the long pixel above the knee
      reg above_13;
      reg [11:0] excess_13;
      reg [11:0] long_13;

      // Compare the larger motion state with the limit
      wire [3:0] larger_motion = (long_motion > short_motion) ? long_motion : short_motion;
      reg moving_13;

      always @(posedge pipe_clk) begin
        product_13 <= short_pixel * cfg_ratio;
        above_13 <= long_pixel > cfg_knee;
        excess_13 <= long_pixel - cfg_knee;
        long_13 <= long_pixel;
        moving_13 <= larger_motion >= cfg_motion_limit;
      end

      // Clip the scaled pixel to 16 bits
      wire [15:0] scaled = product_13[20] ? 16'hFFFF : product_13[19:4];

      // Weigh the short exposure by saturation
      wire [19:0] ramp = excess_13 * cfg_slope;
      wire [4:0] ramp_weight = (ramp[19:12] != 8'd0) ? 5'd16 : ramp[12:8];
      reg [4:0] weight_14;
      reg signed [16:0] delta_14;
      reg moving_14;

      always @(posedge pipe_clk) begin
        weight_14 <= above_13 ? ramp_weight : 5'd0;
        delta_14 <= $signed({1'b0, scaled}) - $signed({5'b00000, long_13});
        moving_14 <= moving_13;
      end

      // Snap to one exposure where either one moves
      wire partial = (weight_14 != 5'd0) & ~weight_14[4];
      wire [4:0] weight = (moving_14 & partial) ? {weight_14[3], 4'b0000} : weight_14;
      reg signed [21:0] blend_15;

      always @(posedge pipe_clk) begin
        blend_15 <= delta_14 * $signed({1'b0, weight}) + 22'sd8;
      end

      // Blend toward the scaled short pixel
      wire [21:0] pixel = $signed({10'd0, long_15[12*lane +: 12]}) + (blend_15 >>> 4);

      assign merged[16*lane +: 16] = pixel[15:0];
    end
  endgenerate

  // Register the east pins
  always @(posedge pipe_clk) begin
    if (valid[15]) begin
      mrg_out_data <= merged;
      mrg_out_row <= tag_15[9:0];
    end
  end

  // Keep the row marks on the free clock so that they fall with the last pair
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mrg_out_start <= 1'b0;
      mrg_out_end <= 1'b0;
    end else begin
      mrg_out_start <= valid[15] & tag_15[10];
      mrg_out_end <= valid[15] & tag_15[11];
    end
  end

endmodule
