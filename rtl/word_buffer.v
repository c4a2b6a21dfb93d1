// Word shift buffer

module word_buffer #(
  parameter DEPTH = 5
) (
  input clk,
  input rst_n,
  input clear,
  input push,
  input [31:0] push_data,
  input pop,
  output [32*DEPTH-1:0] entries
);

  reg [3:0] count;

  // Fill the first free entry after the shift
  wire [3:0] fill = pop ? count - 4'd1 : count;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : entry
      reg [31:0] value;
      wire [31:0] shifted;

      if (i == DEPTH - 1) begin : last
        assign shifted = value;
      end else begin : inner
        assign shifted = entries[32*(i+1) +: 32];
      end

      always @(posedge clk) begin
        if (push && fill == i) begin
          value <= push_data;
        end else if (pop) begin
          value <= shifted;
        end
      end

      assign entries[32*i +: 32] = value;
    end
  endgenerate

  // Track the occupancy
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (clear) begin
      count <= 4'd0;
    end else begin
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

endmodule
