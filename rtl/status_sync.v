// Status flags and clear handshake

module status_sync (
  input        pix_clk,
  input        pix_rst_n,
  input        pclk,
  input        apb_rst_n,
  input        underrun_long,
  input        underrun_short,
  input        overflow_long,
  input        overflow_short,
  input        ring_overrun,
  input        row_length_error,
  output       pixel_reset_flag,
  input        clear_request,
  input  [6:0] clear_mask,
  output       clear_acknowledge,
  output [6:0] status_flags
);

  // Clear request into pix_clk
  wire clear_request_pixel;

  sync_2ff u_clear_request_sync (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .d(clear_request),
    .q(clear_request_pixel)
  );

  // Track when the request synchronizer holds real samples
  reg [1:0] sync_filled;

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      sync_filled <= 2'b00;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  // A request already high when the pixel side leaves reset was raised
  // before software could see bit 6, so it is acknowledged without clearing
  // anything. Otherwise a clear in flight would erase the new reset flag.
  reg clear_armed;

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      clear_armed <= 1'b0;
    end else if (sync_filled[1] && !clear_request_pixel) begin
      clear_armed <= 1'b1;
    end
  end

  // Sticky flags
  reg  [6:0] flags;
  reg        clear_done;
  wire       clear_now = clear_request_pixel & ~clear_done & clear_armed;
  wire [6:0] clear_bits = clear_mask & {7{clear_now}};

  wire [6:0] set_bits = {
    1'b0,
    row_length_error,
    ring_overrun,
    overflow_short,
    overflow_long,
    underrun_short,
    underrun_long
  };

  // Reset sets bit 6 and clears the rest
  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      flags <= 7'b100_0000;
      clear_done <= 1'b0;
    end else begin
      flags <= (flags & ~clear_bits) | set_bits;
      clear_done <= clear_request_pixel;
    end
  end

  assign pixel_reset_flag = flags[6];

  // Flags and acknowledge into pclk
  genvar i;

  generate
    for (i = 0; i < 7; i = i + 1) begin : flag_crossing
      sync_2ff u_flag_sync (
        .clk(pclk),
        .rst_n(apb_rst_n),
        .d(flags[i]),
        .q(status_flags[i])
      );
    end
  endgenerate

  sync_2ff u_clear_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(clear_done),
    .q(clear_acknowledge)
  );

endmodule
