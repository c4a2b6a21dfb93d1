// Configuration update and shadow registers

module config_sync (
  input             pclk,
  input             apb_rst_n,
  input             pix_clk,
  input             pix_rst_n,
  input             update_request,
  output            update_acknowledge,
  input             control_history,
  input      [7:0]  row_width,
  input      [2:0]  stagger,
  input      [8:0]  ratio,
  input      [11:0] knee,
  input      [7:0]  slope,
  input      [3:0]  motion_limit,
  input      [9:0]  frame_height,
  input             frame_start_sampled,
  input             frame_start,
  input             pixel_reset_flag,
  output reg        cfg_load,
  output reg [7:0]  cfg_width,
  output reg [2:0]  cfg_stagger,
  output reg [8:0]  cfg_ratio,
  output reg [11:0] cfg_knee,
  output reg [7:0]  cfg_slope,
  output reg [3:0]  cfg_motion_limit,
  output reg [9:0]  cfg_frame_height,
  output reg        history_on,
  output reg        history_write_only,
  output            history_flush
);

  // Request into pix_clk
  wire request_pixel;

  sync_2ff u_request_sync (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .d(update_request),
    .q(request_pixel)
  );

  // Count to the copy point
  // The copy is at the 24th edge after the frame start beat. frame_start is
  // sampled at the 2nd and cfg_load is registered at the 23rd, 21 edges later.
  localparam [4:0] COPY_DELAY = 5'd21;

  reg [4:0] copy_count;

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      copy_count <= 5'd0;
    end else if (frame_start) begin
      copy_count <= COPY_DELAY;
    end else if (copy_count != 5'd0) begin
      copy_count <= copy_count - 5'd1;
    end
  end

  // Serve a new request at the copy point
  reg acknowledge;

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_load <= 1'b0;
    end else begin
      cfg_load <= (copy_count == 5'd1) & request_pixel & ~acknowledge & ~pixel_reset_flag;
    end
  end

  // Acknowledge after the copy, or at once while the reset flag is set
  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_pixel & (acknowledge | cfg_load | pixel_reset_flag);
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(acknowledge),
    .q(update_acknowledge)
  );

  // Shadow registers
  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_width <= 8'd160;
      cfg_stagger <= 3'd4;
      cfg_ratio <= 9'h100;
      cfg_knee <= 12'd3072;
      cfg_slope <= 8'd16;
      cfg_motion_limit <= 4'd8;
      cfg_frame_height <= 10'd960;
    end else if (cfg_load) begin
      cfg_width <= row_width;
      cfg_stagger <= stagger;
      cfg_ratio <= ratio;
      cfg_knee <= knee;
      cfg_slope <= slope;
      cfg_motion_limit <= motion_limit;
      cfg_frame_height <= frame_height;
    end
  end

  // History state: off, write-only, on
  // A frame start turns write-only into on at the edge after its beat, so
  // this takes the beat from the pin registers rather than frame_start.
  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      history_write_only <= 1'b0;
      history_on <= 1'b0;
    end else if (cfg_load) begin
      history_write_only <= control_history & (history_write_only | ~history_on);
      history_on <= control_history & history_on;
    end else if (frame_start_sampled && history_write_only) begin
      history_write_only <= 1'b0;
      history_on <= 1'b1;
    end
  end

  // Flush the FIFOs at every copy with history disabled
  assign history_flush = cfg_load & ~control_history;

endmodule
