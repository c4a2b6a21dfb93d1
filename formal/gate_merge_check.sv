// Merge idle input check

module gate_merge_check #(
  parameter FREE_ALWAYS = 0
) (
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
  input [23:0] idle_short,
  input [7:0] idle_short_motion,
  input [11:0] idle_tag,
  output mismatch
);

  // Give the mutant copy any short-filter data while in_valid is low
  // The mutant copy stands for the merge behind the mutant filter.
  // FREE_ALWAYS = 1 frees it in every cycle, which must fail.
  wire free = FREE_ALWAYS ? 1'b1 : ~in_valid;
  wire [23:0] mutant_short = free ? idle_short : in_short;
  wire [7:0] mutant_short_motion = free ? idle_short_motion : in_short_motion;
  wire [11:0] mutant_tag = free ? idle_tag : in_tag;

  wire original_out_valid;
  wire [31:0] original_out_data;
  wire [9:0] original_out_row;
  wire original_out_start;
  wire original_out_end;
  wire mutant_out_valid;
  wire [31:0] mutant_out_data;
  wire [9:0] mutant_out_row;
  wire mutant_out_start;
  wire mutant_out_end;

  hdr_merge original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_ratio(cfg_ratio),
    .cfg_knee(cfg_knee),
    .cfg_slope(cfg_slope),
    .cfg_motion_limit(cfg_motion_limit),
    .in_valid(in_valid),
    .in_long(in_long),
    .in_long_motion(in_long_motion),
    .in_short(in_short),
    .in_short_motion(in_short_motion),
    .in_tag(in_tag),
    .mrg_out_valid(original_out_valid),
    .mrg_out_data(original_out_data),
    .mrg_out_row(original_out_row),
    .mrg_out_start(original_out_start),
    .mrg_out_end(original_out_end)
  );

  hdr_merge mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_ratio(cfg_ratio),
    .cfg_knee(cfg_knee),
    .cfg_slope(cfg_slope),
    .cfg_motion_limit(cfg_motion_limit),
    .in_valid(in_valid),
    .in_long(in_long),
    .in_long_motion(in_long_motion),
    .in_short(mutant_short),
    .in_short_motion(mutant_short_motion),
    .in_tag(mutant_tag),
    .mrg_out_valid(mutant_out_valid),
    .mrg_out_data(mutant_out_data),
    .mrg_out_row(mutant_out_row),
    .mrg_out_start(mutant_out_start),
    .mrg_out_end(mutant_out_end)
  );

  // Compare every port in every cycle
  wire port_mismatch = (original_out_valid != mutant_out_valid)
      | (original_out_data != mutant_out_data)
      | (original_out_row != mutant_out_row)
      | (original_out_start != mutant_out_start)
      | (original_out_end != mutant_out_end);

  // Compare the pipeline registers while they hold a pair
  wire [15:12] valid = original.valid;
  reg stage_mismatch;
  reg product_mismatch;

  always @* begin
    stage_mismatch = (original.valid != mutant.valid)
        | (valid[12] & ((original.long_12 != mutant.long_12)
                        | (original.short_12 != mutant.short_12)
                        | (original.long_motion_12 != mutant.long_motion_12)
                        | (original.short_motion_12 != mutant.short_motion_12)
                        | (original.tag_12 != mutant.tag_12)));
    for (int stage = 0; stage < 3; stage = stage + 1)
      stage_mismatch = stage_mismatch | (valid[13+stage]
          & (original.u_long_delay.stages[36*stage +: 36] != mutant.u_long_delay.stages[36*stage +: 36]));
    stage_mismatch = stage_mismatch
        | (valid[13] & ((original.merge_lane[0].above_13 != mutant.merge_lane[0].above_13)
                        | (original.merge_lane[1].above_13 != mutant.merge_lane[1].above_13)
                        | (original.merge_lane[0].excess_13 != mutant.merge_lane[0].excess_13)
                        | (original.merge_lane[1].excess_13 != mutant.merge_lane[1].excess_13)
                        | (original.merge_lane[0].long_13 != mutant.merge_lane[0].long_13)
                        | (original.merge_lane[1].long_13 != mutant.merge_lane[1].long_13)
                        | (original.merge_lane[0].moving_13 != mutant.merge_lane[0].moving_13)
                        | (original.merge_lane[1].moving_13 != mutant.merge_lane[1].moving_13)))
        | (valid[14] & ((original.merge_lane[0].weight_14 != mutant.merge_lane[0].weight_14)
                        | (original.merge_lane[1].weight_14 != mutant.merge_lane[1].weight_14)
                        | (original.merge_lane[0].delta_14 != mutant.merge_lane[0].delta_14)
                        | (original.merge_lane[1].delta_14 != mutant.merge_lane[1].delta_14)
                        | (original.merge_lane[0].moving_14 != mutant.merge_lane[0].moving_14)
                        | (original.merge_lane[1].moving_14 != mutant.merge_lane[1].moving_14)))
        | (valid[15] & ((original.merge_lane[0].blend_15 != mutant.merge_lane[0].blend_15)
                        | (original.merge_lane[1].blend_15 != mutant.merge_lane[1].blend_15)));
  end

  // Keep the ratio products apart for the shared-operand step
  always @* begin
    product_mismatch = valid[13]
        & ((original.merge_lane[0].product_13 != mutant.merge_lane[0].product_13)
           | (original.merge_lane[1].product_13 != mutant.merge_lane[1].product_13));
  end

  assign mismatch = port_mismatch | stage_mismatch | product_mismatch;

endmodule
