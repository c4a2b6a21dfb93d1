// Short filter gate check

module gate_filter_check (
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
  output mismatch,
  output gate_mismatch,
  output idle_mismatch
);

  // Instantiate the original and the mutant
  // The two are equal as read, and the script then sticks the mutant's term.
  wire original_valid;
  wire [23:0] original_pixels;
  wire [7:0] original_motion;
  wire [11:0] original_tag;
  wire mutant_valid;
  wire [23:0] mutant_pixels;
  wire [7:0] mutant_motion;
  wire [11:0] mutant_tag;

  temporal_filter #(
    .WINDOW(7),
    .SHORT(1)
  ) original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_load(cfg_load),
    .cfg_knots(cfg_knots),
    .cfg_thresholds(cfg_thresholds),
    .cfg_ratio(cfg_ratio),
    .in_valid(in_valid),
    .in_row_start(in_row_start),
    .in_current(in_current),
    .in_history_valid(in_history_valid),
    .in_history(in_history),
    .in_tag(in_tag),
    .out_valid(original_valid),
    .out_pixels(original_pixels),
    .out_motion(original_motion),
    .out_tag(original_tag)
  );

  temporal_filter #(
    .WINDOW(7),
    .SHORT(1)
  ) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_load(cfg_load),
    .cfg_knots(cfg_knots),
    .cfg_thresholds(cfg_thresholds),
    .cfg_ratio(cfg_ratio),
    .in_valid(in_valid),
    .in_row_start(in_row_start),
    .in_current(in_current),
    .in_history_valid(in_history_valid),
    .in_history(in_history),
    .in_tag(in_tag),
    .out_valid(mutant_valid),
    .out_pixels(mutant_pixels),
    .out_motion(mutant_motion),
    .out_tag(mutant_tag)
  );

  // Show where the mutant's gate enable departs from the original's
  assign gate_mismatch = original.pipeline_busy != mutant.pipeline_busy;

  // Compare the ports
  // The data ports are compared only while out_valid is high. While it is
  // low the mutant's data registers keep loading and the original's hold,
  // so there they differ (idle_mismatch shows it).
  wire [11:2] valid = original.valid;
  wire data_mismatch = (original_pixels != mutant_pixels)
      | (original_motion != mutant_motion)
      | (original_tag != mutant_tag);
  wire port_mismatch = (original_valid != mutant_valid) | (original_valid & data_mismatch);
  assign idle_mismatch = ~original_valid & data_mismatch;

  // Hold the state that outlives a gap equal in both copies
  wire state_mismatch = (original.valid != mutant.valid)
      | (original.knots != mutant.knots)
      | (original.thresholds != mutant.thresholds)
      | (original.ratio != mutant.ratio)
      | (original.u_motion_loop.table_valid != original.valid[7])
      | (mutant.u_motion_loop.table_valid != mutant.valid[7])
      | (original.u_motion_loop.motion0 != mutant.u_motion_loop.motion0)
      | (original.u_motion_loop.motion1 != mutant.u_motion_loop.motion1);

  // Bound the window taps that a pair reads to pairs in flight
  // A centre pair reads its previous pairs only inside its segment and its
  // next pairs only before the segment end, so every tap it reads holds a
  // pair that valid marks.
  reg segment_hole;

  always @* begin
    segment_hole = 1'b0;
    for (int tap = 0; tap < 4; tap = tap + 1)
      segment_hole = segment_hole
          | (valid[2+tap] & ~original.u_window.segment_start[tap] & ~valid[3+tap]);
    for (int tap = 1; tap < 4; tap = tap + 1)
      segment_hole = segment_hole
          | (valid[2+tap] & ~original.u_window.segment_end[tap] & ~valid[1+tap]);
  end

  // Compare every pipeline register while it holds a pair
  // A register loaded s edges after the pair entered holds it while
  // valid[2+s] is high.
  reg window_mismatch;
  reg noise_mismatch;
  reg product_mismatch;
  reg motion_mismatch;
  reg delay_mismatch;

  // Window taps and sums
  always @* begin
    window_mismatch = 1'b0;
    for (int tap = 0; tap < 5; tap = tap + 1)
      window_mismatch = window_mismatch | (valid[2+tap] & (
          (original.u_window.distance0[tap] != mutant.u_window.distance0[tap])
          | (original.u_window.distance1[tap] != mutant.u_window.distance1[tap])
          | (original.u_window.segment_start[tap] != mutant.u_window.segment_start[tap])));
    for (int tap = 1; tap < 5; tap = tap + 1)
      window_mismatch = window_mismatch | (valid[2+tap] & (
          (original.u_window.pair_sum[tap] != mutant.u_window.pair_sum[tap])
          | (original.u_window.segment_end[tap] != mutant.u_window.segment_end[tap])));
    window_mismatch = window_mismatch | (valid[5] & (
        (original.u_window.partial0_low != mutant.u_window.partial0_low)
        | (original.u_window.partial0_high != mutant.u_window.partial0_high)
        | (original.u_window.partial1_low != mutant.u_window.partial1_low)
        | (original.u_window.partial1_high != mutant.u_window.partial1_high)));
    window_mismatch = window_mismatch | (valid[6] & (
        (original.u_window.sad0 != mutant.u_window.sad0)
        | (original.u_window.sad1 != mutant.u_window.sad1)));
  end

  // Noise model knots, sigma and limits
  always @* begin
    noise_mismatch = valid[2] & (
        (original.u_noise0.knot_low != mutant.u_noise0.knot_low)
        | (original.u_noise0.knot_high != mutant.u_noise0.knot_high)
        | (original.u_noise0.fraction != mutant.u_noise0.fraction)
        | (original.u_noise0.complement != mutant.u_noise0.complement)
        | (original.u_noise1.knot_low != mutant.u_noise1.knot_low)
        | (original.u_noise1.knot_high != mutant.u_noise1.knot_high)
        | (original.u_noise1.fraction != mutant.u_noise1.fraction)
        | (original.u_noise1.complement != mutant.u_noise1.complement));
    noise_mismatch = noise_mismatch | (valid[4] & (
        (original.u_noise0.sigma != mutant.u_noise0.sigma)
        | (original.u_noise1.sigma != mutant.u_noise1.sigma)));
  end

  // Noise model products, apart for the shared-operand step
  always @* begin
    product_mismatch = valid[3] & (
        (original.u_noise0.low_part != mutant.u_noise0.low_part)
        | (original.u_noise0.high_part != mutant.u_noise0.high_part)
        | (original.u_noise1.low_part != mutant.u_noise1.low_part)
        | (original.u_noise1.high_part != mutant.u_noise1.high_part));
    product_mismatch = product_mismatch | (valid[5] & (
        (original.u_noise0.scaled_sigma != mutant.u_noise0.scaled_sigma)
        | (original.u_noise1.scaled_sigma != mutant.u_noise1.scaled_sigma)));
    product_mismatch = product_mismatch | (valid[6] & (
        (original.u_noise0.limit0 != mutant.u_noise0.limit0)
        | (original.u_noise0.limit1 != mutant.u_noise0.limit1)
        | (original.u_noise0.limit2 != mutant.u_noise0.limit2)
        | (original.u_noise1.limit0 != mutant.u_noise1.limit0)
        | (original.u_noise1.limit1 != mutant.u_noise1.limit1)
        | (original.u_noise1.limit2 != mutant.u_noise1.limit2)));
  end

  // Motion loop inputs, tables and blend
  always @* begin
    motion_mismatch = 1'b0;
    for (int tap = 0; tap < 5; tap = tap + 1)
      motion_mismatch = motion_mismatch | (valid[2+tap]
          & (original.u_loop_delay.stages[9*tap +: 9] != mutant.u_loop_delay.stages[9*tap +: 9]));
    motion_mismatch = motion_mismatch | (valid[7] & (
        (original.u_motion_loop.table_row_start != mutant.u_motion_loop.table_row_start)
        | (original.u_motion_loop.table0 != mutant.u_motion_loop.table0)
        | (original.u_motion_loop.table1 != mutant.u_motion_loop.table1)));
    motion_mismatch = motion_mismatch | (valid[9]
        & (original.motion_align.u_motion_delay.stages != mutant.motion_align.u_motion_delay.stages));
    motion_mismatch = motion_mismatch | (valid[10] & (
        (original.blend0 != mutant.blend0)
        | (original.blend1 != mutant.blend1)
        | (original.motion_10 != mutant.motion_10)));
  end

  // Difference, history and tag delay lines
  always @* begin
    delay_mismatch = 1'b0;
    for (int tap = 0; tap < 8; tap = tap + 1)
      delay_mismatch = delay_mismatch | (valid[2+tap]
          & (original.u_difference_delay.stages[26*tap +: 26] != mutant.u_difference_delay.stages[26*tap +: 26]));
    for (int tap = 0; tap < 9; tap = tap + 1)
      delay_mismatch = delay_mismatch | (valid[2+tap]
          & (original.u_history_delay.stages[24*tap +: 24] != mutant.u_history_delay.stages[24*tap +: 24]));
    for (int tap = 0; tap < 10; tap = tap + 1)
      delay_mismatch = delay_mismatch | (valid[2+tap]
          & (original.u_tag_delay.stages[12*tap +: 12] != mutant.u_tag_delay.stages[12*tap +: 12]));
  end

  assign mismatch = port_mismatch | state_mismatch | segment_hole | window_mismatch
      | noise_mismatch | product_mismatch | motion_mismatch | delay_mismatch;

endmodule
