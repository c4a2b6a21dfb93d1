// Kangaroo-TNR top

module kangaroo_tnr #(
  parameter WINDOW = 7
) (
  input         pix_clk,
  input         pix_rst_n,

  // Pixel input
  input         pix_in_valid,
  input  [23:0] pix_in_data,
  input         pix_in_short,
  input  [9:0]  pix_in_row,
  input         pix_in_start,
  input         pix_in_end,

  // Merged output
  output        mrg_out_valid,
  output [31:0] mrg_out_data,
  output [9:0]  mrg_out_row,
  output        mrg_out_start,
  output        mrg_out_end,

  // History streams
  input         hist_in_long_valid,
  input  [31:0] hist_in_long_data,
  output        hist_in_long_ready,
  output        hist_out_long_valid,
  output [31:0] hist_out_long_data,
  input         hist_out_long_ready,
  input         hist_in_short_valid,
  input  [31:0] hist_in_short_data,
  output        hist_in_short_ready,
  output        hist_out_short_valid,
  output [31:0] hist_out_short_data,
  input         hist_out_short_ready,

  // APB
  input         pclk,
  input         presetn,
  input  [11:0] apb_paddr,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  // No register field uses write data bits 31:28
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,

  // Scan
  input         scan_en,
  input         scan_mode,
  // scan_in has no load until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [8:0]  scan_out
);

  // Tie scan outputs until the chains are stitched
  assign scan_out = 9'd0;

  // Resets
  wire pixel_reset_n;
  wire apb_reset_n;

  reset_sync u_pix_reset (
    .clk(pix_clk),
    .rst_n_in(pix_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(pixel_reset_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .scan_mode(scan_mode),
    .rst_n_out(apb_reset_n)
  );

  // Register file outputs on pclk
  wire         control_history;
  wire [7:0]   row_width;
  wire [2:0]   stagger;
  wire [8:0]   ratio;
  wire [23:0]  thresholds;
  wire [11:0]  knee;
  wire [7:0]   slope;
  wire [3:0]   motion_limit;
  wire [9:0]   frame_height;
  wire [169:0] knots;
  wire         update_request;
  wire         update_acknowledge;
  wire [6:0]   status_flags;
  wire         clear_request;
  wire [6:0]   clear_mask;
  wire         clear_acknowledge;

  // Shadow configuration on pix_clk
  wire         cfg_load;
  wire [7:0]   cfg_width;
  wire [2:0]   cfg_stagger;
  wire [8:0]   cfg_ratio;
  wire [11:0]  cfg_knee;
  wire [7:0]   cfg_slope;
  wire [3:0]   cfg_motion_limit;
  wire [9:0]   cfg_frame_height;
  wire         history_on;
  wire         history_write_only;
  wire         history_flush;
  wire         pixel_reset_flag;

  // Pixel input outputs
  wire         frame_start;
  wire         frame_start_sampled;
  wire         filter_valid;
  wire         filter_row_start;
  wire [11:0]  filter_tag;
  wire [23:0]  pair_data;
  wire         ring_write_valid;
  wire         ring_write_first;
  wire         ring_write_last;
  wire         ring_write_close;
  wire [2:0]   ring_write_slot;
  wire         ring_read_pop;
  wire         ring_read_swap;
  wire         ring_read_restart;
  wire [2:0]   ring_read_slot;
  wire         prefetch_request;
  wire         prefetch_close_lack;
  wire [10:0]  prefetch_shortfall;
  wire [9:0]   prefetch_skip_rows;
  wire         writeback_write;
  wire         writeback_force;
  wire [10:0]  writeback_shortfall;
  wire [9:0]   writeback_skip_rows;
  wire         ring_overrun;
  wire         row_length_error;

  // Long pair from the ring
  wire [23:0]  long_pair;

  // Prefetched history
  wire         long_history_valid;
  wire [31:0]  long_history_word;
  wire         long_underrun;
  wire         short_history_valid;
  wire [31:0]  short_history_word;
  wire         short_underrun;

  // Filter outputs
  wire         long_out_valid;
  wire [23:0]  long_out_pixels;
  wire [7:0]   long_out_motion;
  wire         short_out_valid;
  wire [23:0]  short_out_pixels;
  wire [7:0]   short_out_motion;
  wire [11:0]  short_out_tag;

  // Write-back drops
  wire         long_overflow;
  wire         short_overflow;

  // Outputs left unread, mostly the FIFO half that PREFETCH leaves out
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0]  long_out_tag;
  wire         prefetch_long_overflow;
  wire         prefetch_long_out_valid;
  wire [31:0]  prefetch_long_out_data;
  wire         prefetch_short_overflow;
  wire         prefetch_short_out_valid;
  wire [31:0]  prefetch_short_out_data;
  wire         writeback_long_in_ready;
  wire         writeback_long_history_valid;
  wire [31:0]  writeback_long_history_word;
  wire         writeback_long_underrun;
  wire         writeback_short_in_ready;
  wire         writeback_short_history_valid;
  wire [31:0]  writeback_short_history_word;
  wire         writeback_short_underrun;
  /* verilator lint_on UNUSEDSIGNAL */

  // APB registers
  apb_registers u_apb (
    .clk(pclk),
    .rst_n(apb_reset_n),
    .scan_en(scan_en),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata[27:0]),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .control_history(control_history),
    .row_width(row_width),
    .stagger(stagger),
    .ratio(ratio),
    .thresholds(thresholds),
    .knee(knee),
    .slope(slope),
    .motion_limit(motion_limit),
    .frame_height(frame_height),
    .knots(knots),
    .update_request(update_request),
    .update_acknowledge(update_acknowledge),
    .status_flags(status_flags),
    .clear_request(clear_request),
    .clear_mask(clear_mask),
    .clear_acknowledge(clear_acknowledge)
  );

  // Configuration crossing
  config_sync u_config (
    .pclk(pclk),
    .apb_rst_n(apb_reset_n),
    .pix_clk(pix_clk),
    .pix_rst_n(pixel_reset_n),
    .update_request(update_request),
    .update_acknowledge(update_acknowledge),
    .control_history(control_history),
    .row_width(row_width),
    .stagger(stagger),
    .ratio(ratio),
    .knee(knee),
    .slope(slope),
    .motion_limit(motion_limit),
    .frame_height(frame_height),
    .frame_start_sampled(frame_start_sampled),
    .frame_start(frame_start),
    .pixel_reset_flag(pixel_reset_flag),
    .cfg_load(cfg_load),
    .cfg_width(cfg_width),
    .cfg_stagger(cfg_stagger),
    .cfg_ratio(cfg_ratio),
    .cfg_knee(cfg_knee),
    .cfg_slope(cfg_slope),
    .cfg_motion_limit(cfg_motion_limit),
    .cfg_frame_height(cfg_frame_height),
    .history_on(history_on),
    .history_write_only(history_write_only),
    .history_flush(history_flush)
  );

  // Status crossing
  status_sync u_status (
    .pix_clk(pix_clk),
    .pix_rst_n(pixel_reset_n),
    .pclk(pclk),
    .apb_rst_n(apb_reset_n),
    .underrun_long(long_underrun),
    .underrun_short(short_underrun),
    .overflow_long(long_overflow),
    .overflow_short(short_overflow),
    .ring_overrun(ring_overrun),
    .row_length_error(row_length_error),
    .pixel_reset_flag(pixel_reset_flag),
    .clear_request(clear_request),
    .clear_mask(clear_mask),
    .clear_acknowledge(clear_acknowledge),
    .status_flags(status_flags)
  );

  // West input
  pixel_input u_input (
    .clk(pix_clk),
    .rst_n(pixel_reset_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_data(pix_in_data),
    .pix_in_short(pix_in_short),
    .pix_in_row(pix_in_row),
    .pix_in_start(pix_in_start),
    .pix_in_end(pix_in_end),
    .cfg_width(cfg_width),
    .cfg_stagger(cfg_stagger),
    .cfg_frame_height(cfg_frame_height),
    .history_on(history_on),
    .history_write_only(history_write_only),
    .frame_start(frame_start),
    .frame_start_sampled(frame_start_sampled),
    .filter_valid(filter_valid),
    .filter_row_start(filter_row_start),
    .filter_tag(filter_tag),
    .pair_data(pair_data),
    .ring_write_valid(ring_write_valid),
    .ring_write_first(ring_write_first),
    .ring_write_last(ring_write_last),
    .ring_write_close(ring_write_close),
    .ring_write_slot(ring_write_slot),
    .ring_read_pop(ring_read_pop),
    .ring_read_swap(ring_read_swap),
    .ring_read_restart(ring_read_restart),
    .ring_read_slot(ring_read_slot),
    .prefetch_request(prefetch_request),
    .prefetch_close_lack(prefetch_close_lack),
    .prefetch_shortfall(prefetch_shortfall),
    .prefetch_skip_rows(prefetch_skip_rows),
    .writeback_write(writeback_write),
    .writeback_force(writeback_force),
    .writeback_shortfall(writeback_shortfall),
    .writeback_skip_rows(writeback_skip_rows),
    .ring_overrun(ring_overrun),
    .row_length_error(row_length_error)
  );

  // Long row ring
  row_reorder u_reorder (
    .clk(pix_clk),
    .rst_n(pixel_reset_n),
    .scan_en(scan_en),
    .cfg_width(cfg_width),
    .write_valid(ring_write_valid),
    .write_first(ring_write_first),
    .write_last(ring_write_last),
    .write_close(ring_write_close),
    .write_slot(ring_write_slot),
    .write_pair(pair_data),
    .read_pop(ring_read_pop),
    .read_swap(ring_read_swap),
    .read_restart(ring_read_restart),
    .read_slot(ring_read_slot),
    .long_pair(long_pair)
  );

  // Prefetch FIFOs
  history_fifo #(
    .PREFETCH(1)
  ) u_prefetch_long (
    .clk(pix_clk),
    .rst_n(pixel_reset_n),
    .cfg_width(cfg_width),
    .history_on(history_on),
    .history_write_only(history_write_only),
    .history_flush(history_flush),
    .frame_start_sampled(frame_start_sampled),
    .hist_in_valid(hist_in_long_valid),
    .hist_in_data(hist_in_long_data),
    .hist_in_ready(hist_in_long_ready),
    .prefetch_request(prefetch_request),
    .prefetch_close_lack(prefetch_close_lack),
    .prefetch_shortfall(prefetch_shortfall),
    .prefetch_skip_rows(prefetch_skip_rows),
    .history_valid(long_history_valid),
    .history_word(long_history_word),
    .underrun(long_underrun),
    .word_valid(1'b0),
    .word_data(32'd0),
    .word_write(1'b0),
    .word_force(1'b0),
    .writeback_shortfall(11'd0),
    .writeback_skip_rows(10'd0),
    .overflow(prefetch_long_overflow),
    .hist_out_valid(prefetch_long_out_valid),
    .hist_out_data(prefetch_long_out_data),
    .hist_out_ready(1'b0)
  );

  history_fifo #(
    .PREFETCH(1)
  ) u_prefetch_short (
    .clk(pix_clk),
    .rst_n(pixel_reset_n),
    .cfg_width(cfg_width),
    .history_on(history_on),
    .history_write_only(history_write_only),
    .history_flush(history_flush),
    .frame_start_sampled(frame_start_sampled),
    .hist_in_valid(hist_in_short_valid),
    .hist_in_data(hist_in_short_data),
    .hist_in_ready(hist_in_short_ready),
    .prefetch_request(prefetch_request),
    .prefetch_close_lack(prefetch_close_lack),
    .prefetch_shortfall(prefetch_shortfall),
    .prefetch_skip_rows(prefetch_skip_rows),
    .history_valid(short_history_valid),
    .history_word(short_history_word),
    .underrun(short_underrun),
    .word_valid(1'b0),
    .word_data(32'd0),
    .word_write(1'b0),
    .word_force(1'b0),
    .writeback_shortfall(11'd0),
    .writeback_skip_rows(10'd0),
    .overflow(prefetch_short_overflow),
    .hist_out_valid(prefetch_short_out_valid),
    .hist_out_data(prefetch_short_out_data),
    .hist_out_ready(1'b0)
  );

  // Temporal filters
  temporal_filter #(
    .WINDOW(WINDOW),
    .SHORT(0)
  ) u_filter_long (
    .clk(pix_clk),
    .rst_n(pixel_reset_n),
    .scan_en(scan_en),
    .cfg_load(cfg_load),
    .cfg_knots(knots),
    .cfg_thresholds(thresholds),
    .cfg_ratio(ratio),
    .in_valid(filter_valid),
    .in_row_start(filter_row_start),
    .in_current(long_pair),
    .in_history_valid(long_history_valid),
    .in_history(long_history_word),
    .in_tag(filter_tag),
    .out_valid(long_out_valid),
    .out_pixels(long_out_pixels),
    .out_motion(long_out_motion),
    .out_tag(long_out_tag)
  );

  temporal_filter #(
    .WINDOW(WINDOW),
    .SHORT(1)
  ) u_filter_short (
    .clk(pix_clk),
    .rst_n(pixel_reset_n),
    .scan_en(scan_en),
    .cfg_load(cfg_load),
    .cfg_knots(knots),
    .cfg_thresholds(thresholds),
    .cfg_ratio(ratio),
    .in_valid(filter_valid),
    .in_row_start(filter_row_start),
    .in_current(pair_data),
    .in_history_valid(short_history_valid),
    .in_history(short_history_word),
    .in_tag(filter_tag),
    .out_valid(short_out_valid),
    .out_pixels(short_out_pixels),
    .out_motion(short_out_motion),
    .out_tag(short_out_tag)
  );

  // Write-back FIFOs
  history_fifo #(
    .PREFETCH(0)
  ) u_writeback_long (
    .clk(pix_clk),
    .rst_n(pixel_reset_n),
    .cfg_width(cfg_width),
    .history_on(history_on),
    .history_write_only(history_write_only),
    .history_flush(history_flush),
    .frame_start_sampled(frame_start_sampled),
    .hist_in_valid(1'b0),
    .hist_in_data(32'd0),
    .hist_in_ready(writeback_long_in_ready),
    .prefetch_request(1'b0),
    .prefetch_close_lack(1'b0),
    .prefetch_shortfall(11'd0),
    .prefetch_skip_rows(10'd0),
    .history_valid(writeback_long_history_valid),
    .history_word(writeback_long_history_word),
    .underrun(writeback_long_underrun),
    .word_valid(long_out_valid),
    .word_data({long_out_motion, long_out_pixels}),
    .word_write(writeback_write),
    .word_force(writeback_force),
    .writeback_shortfall(writeback_shortfall),
    .writeback_skip_rows(writeback_skip_rows),
    .overflow(long_overflow),
    .hist_out_valid(hist_out_long_valid),
    .hist_out_data(hist_out_long_data),
    .hist_out_ready(hist_out_long_ready)
  );

  history_fifo #(
    .PREFETCH(0)
  ) u_writeback_short (
    .clk(pix_clk),
    .rst_n(pixel_reset_n),
    .cfg_width(cfg_width),
    .history_on(history_on),
    .history_write_only(history_write_only),
    .history_flush(history_flush),
    .frame_start_sampled(frame_start_sampled),
    .hist_in_valid(1'b0),
    .hist_in_data(32'd0),
    .hist_in_ready(writeback_short_in_ready),
    .prefetch_request(1'b0),
    .prefetch_close_lack(1'b0),
    .prefetch_shortfall(11'd0),
    .prefetch_skip_rows(10'd0),
    .history_valid(writeback_short_history_valid),
    .history_word(writeback_short_history_word),
    .underrun(writeback_short_underrun),
    .word_valid(short_out_valid),
    .word_data({short_out_motion, short_out_pixels}),
    .word_write(writeback_write),
    .word_force(writeback_force),
    .writeback_shortfall(writeback_shortfall),
    .writeback_skip_rows(writeback_skip_rows),
    .overflow(short_overflow),
    .hist_out_valid(hist_out_short_valid),
    .hist_out_data(hist_out_short_data),
    .hist_out_ready(hist_out_short_ready)
  );

  // Merge and east output
  hdr_merge u_merge (
    .clk(pix_clk),
    .rst_n(pixel_reset_n),
    .scan_en(scan_en),
    .cfg_ratio(cfg_ratio),
    .cfg_knee(cfg_knee),
    .cfg_slope(cfg_slope),
    .cfg_motion_limit(cfg_motion_limit),
    .in_valid(short_out_valid),
    .in_long(long_out_pixels),
    .in_long_motion(long_out_motion),
    .in_short(short_out_pixels),
    .in_short_motion(short_out_motion),
    .in_tag(short_out_tag),
    .mrg_out_valid(mrg_out_valid),
    .mrg_out_data(mrg_out_data),
    .mrg_out_row(mrg_out_row),
    .mrg_out_start(mrg_out_start),
    .mrg_out_end(mrg_out_end)
  );

endmodule
