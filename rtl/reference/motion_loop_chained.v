// Motion loop, chained form

module motion_loop_chained #(
  parameter INPUT_STAGES = 0
) (
  input clk,
  input rst_n,
  input in_valid,
  input in_row_start,
  input [1:0] in_weight0,
  input [3:0] in_count0,
  input [1:0] in_weight1,
  input [3:0] in_count1,
  output [3:0] out_motion0,
  output [3:0] out_motion1
);

  // Apply the motion state transfer once
  function [3:0] transfer;
    input [3:0] state;
    input [1:0] weight;
    input [3:0] count;
    reg [4:0] total;
    reg [3:0] larger;
    begin
      total = state + count;
      larger = (state > count) ? state : count;
      case (weight)
        2'd0: transfer = (total[4:1] == 4'd0) ? 4'd0 : total[4:1] - 4'd1;
        2'd1: transfer = (total + 5'd1) >> 1;
        2'd2: transfer = (larger > 4'd13) ? 4'd15 : larger + 4'd2;
        default: transfer = 4'd15;
      endcase
    end
  endfunction

  wire stage_valid;
  wire stage_row_start;
  wire [1:0] stage_weight0;
  wire [3:0] stage_count0;
  wire [1:0] stage_weight1;
  wire [3:0] stage_count1;

  // Align the inputs
  generate
    if (INPUT_STAGES == 1) begin : delayed
      reg valid;
      reg row_start;
      reg [1:0] weight0;
      reg [3:0] count0;
      reg [1:0] weight1;
      reg [3:0] count1;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          valid <= 1'b0;
        else
          valid <= in_valid;
      end

      always @(posedge clk) begin
        row_start <= in_row_start;
        weight0 <= in_weight0;
        count0 <= in_count0;
        weight1 <= in_weight1;
        count1 <= in_count1;
      end

      assign stage_valid = valid;
      assign stage_row_start = row_start;
      assign stage_weight0 = weight0;
      assign stage_count0 = count0;
      assign stage_weight1 = weight1;
      assign stage_count1 = count1;
    end else begin : direct
      assign stage_valid = in_valid;
      assign stage_row_start = in_row_start;
      assign stage_weight0 = in_weight0;
      assign stage_count0 = in_count0;
      assign stage_weight1 = in_weight1;
      assign stage_count1 = in_count1;
    end
  endgenerate

  // Register the pair's weights and counts
  reg pair_valid;
  reg pair_row_start;
  reg [1:0] pair_weight0;
  reg [3:0] pair_count0;
  reg [1:0] pair_weight1;
  reg [3:0] pair_count1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= stage_valid;
  end

  always @(posedge clk) begin
    pair_row_start <= stage_row_start;
    pair_weight0 <= stage_weight0;
    pair_count0 <= stage_count0;
    pair_weight1 <= stage_weight1;
    pair_count1 <= stage_count1;
  end

  // Chain both transfers inside the loop
  reg [3:0] motion0;
  reg [3:0] motion1;
  wire [3:0] previous = pair_row_start ? 4'd15 : motion1;
  wire [3:0] next0 = transfer(previous, pair_weight0, pair_count0);
  wire [3:0] next1 = transfer(next0, pair_weight1, pair_count1);

  always @(posedge clk) begin
    if (pair_valid) begin
      motion0 <= next0;
      motion1 <= next1;
    end
  end

  assign out_motion0 = motion0;
  assign out_motion1 = motion1;

endmodule
