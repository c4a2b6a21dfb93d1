// Pixel input and row control

module pixel_input (
  input clk,
  input rst_n,

  // West pins
  input pix_in_valid,
  input [23:0] pix_in_data,
  input pix_in_short,
  input [9:0] pix_in_row,
  input pix_in_start,
  input pix_in_end,

  // Shadow configuration and history state
  input [7:0] cfg_width,
  input [2:0] cfg_stagger,
  input [9:0] cfg_frame_height,
  input history_on,
  input history_write_only,

  // Frame start: pulse at t0+1, and the sampled beat during t0..t0+1
  output reg frame_start,
  output frame_start_sampled,

  // Filters, registered at t+1
  output reg filter_valid,
  output reg filter_row_start,
  output reg [11:0] filter_tag,
  output reg [23:0] pair_data,

  // Ring write stream, registered at t+1
  output reg ring_write_valid,
  output reg ring_write_first,
  output reg ring_write_last,
  output reg ring_write_close,
  output reg [2:0] ring_write_slot,

  // Ring read control: pop and swap decided during t..t+1, restart at t+1
  output ring_read_pop,
  output ring_read_swap,
  output reg ring_read_restart,
  output [2:0] ring_read_slot,

  // Prefetch commands: the pair and the lack of the row that its start beat
  // ends decided during t..t+1, the shortfall and skipped rows at t+1
  output prefetch_request,
  output prefetch_close_lack,
  output reg [10:0] prefetch_shortfall,
  output reg [9:0] prefetch_skip_rows,

  // Write-back mode at t+10, shortfall and skipped rows at e+11, the lack of
  // a row that a start beat ends at s+10
  output writeback_write,
  output writeback_force,
  output [10:0] writeback_shortfall,
  output [9:0] writeback_skip_rows,

  // Status set pulses
  output reg ring_overrun,
  output reg row_length_error
);

  // Find the ring slot of a row index
  function automatic [2:0] modulo_five;
    input [9:0] value;
    reg [5:0] sum;
    reg [4:0] fold;
    reg [4:0] remainder;
    begin
      sum = {2'd0, value[3:0]} + {2'd0, value[7:4]} + {4'd0, value[9:8]};
      fold = {3'd0, sum[5:4]} + {1'b0, sum[3:0]};
      if (fold >= 5'd15) begin
        remainder = fold - 5'd15;
      end else if (fold >= 5'd10) begin
        remainder = fold - 5'd10;
      end else if (fold >= 5'd5) begin
        remainder = fold - 5'd5;
      end else begin
        remainder = fold;
      end
      modulo_five = remainder[2:0];
    end
  endfunction

  // Register the west pins
  reg pin_valid;
  reg [23:0] pin_data;
  reg pin_short;
  reg [9:0] pin_row;
  reg pin_start;
  reg pin_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_short <= 1'b0;
      pin_row <= 10'd0;
      pin_start <= 1'b0;
      pin_end <= 1'b0;
    end else begin
      pin_valid <= pix_in_valid;
      pin_short <= pix_in_short;
      pin_row <= pix_in_row;
      pin_start <= pix_in_start;
      pin_end <= pix_in_end;
    end
  end

  always @(posedge clk) begin
    pin_data <= pix_in_data;
  end

  // Frame and row state
  reg frame_active;
  reg row_open;
  reg row_short;
  reg row_history;
  reg [9:0] row_index;
  reg [9:0] row_count;
  reg [9:0] expected_row;
  reg [2:0] expected_slot;
  reg expected_full;

  wire [9:0] row_pairs = {cfg_width, 2'b00};
  wire [9:0] last_position = row_pairs - 10'd1;

  // Classify the sampled beat
  wire frame_start_beat = pin_valid & pin_start & ~pin_short & (pin_row == 10'd0);
  wire start_beat = pin_valid & pin_start & (frame_active | frame_start_beat);
  wire next_beat = pin_valid & ~pin_start & row_open;
  wire stray_beat = pin_valid & ~pin_start & frame_active & ~row_open;
  wire gap = ~pin_valid & row_open;
  wire short_start = start_beat & pin_short;
  wire long_start = start_beat & ~pin_short;
  wire closes_row = start_beat & row_open;

  wire beat_short = pin_start ? pin_short : row_short;
  wire [9:0] position = pin_start ? 10'd0 : row_count;
  wire below_width = position < row_pairs;
  wire at_last_position = position == last_position;
  wire counted = (start_beat | next_beat) & below_width;
  wire last_counted = counted & (pin_end | at_last_position);
  wire row_ends = (start_beat | next_beat) & pin_end;

  // Classify a short row against the expected index
  wire [10:0] index_ahead = {1'b0, pin_row} - {1'b0, expected_row};
  wire in_order = pin_row == expected_row;
  wire below_height = pin_row < cfg_frame_height;
  wire advances = short_start & below_height & ~index_ahead[10];
  wire normal_start = advances & in_order;
  wire skipping_start = advances & ~in_order;
  wire beat_history = pin_start ? normal_start : row_history;

  // Decide short pairs without the frame start compare
  // A frame start beat is a long row, so the short-pair commands that go
  // straight to the ring and the prefetch FIFOs skip the row-zero compare.
  wire row_has_room = row_count < row_pairs;
  wire short_start_now = pin_valid & pin_start & pin_short & frame_active;
  wire short_pair = short_start_now | (pin_valid & ~pin_start & row_open & row_short & row_has_room);

  // Decide history pairs with the equality compare alone
  // The start pair takes its height test from expected_full, which follows a
  // new FRAME_HEIGHT one edge after the copy. The height changes only while
  // history is off, so no request sees the stale flag.
  wire history_start = short_start_now & in_order & ~expected_full;
  wire history_pair = history_start | (pin_valid & ~pin_start & row_open & row_history & row_has_room);

  wire [2:0] row_slot = modulo_five(pin_row);
  wire [2:0] next_slot = (row_slot == 3'd4) ? 3'd0 : row_slot + 3'd1;

  // Count the rows skipped by a short row past the expected one, or by a
  // frame start before the last short row
  wire [10:0] height_left = {1'b0, cfg_frame_height} - {1'b0, expected_row};
  wire frame_ends = frame_start_beat & frame_active & ~height_left[10] & (height_left[9:0] != 10'd0);
  wire [9:0] rows_to_index = index_ahead[9:0] + 10'd1;
  wire [9:0] rows_to_height = height_left[9:0];
  wire [9:0] skip_rows = skipping_start ? rows_to_index : (frame_ends ? rows_to_height : 10'd0);

  // Count the pairs lacked by a normal short row that ends here or is
  // closed here
  wire lacks_at_end = row_ends & beat_history & below_width;
  wire lacks_at_close = closes_row & row_history & (row_count < row_pairs);
  wire [10:0] lacked_at_end = lacks_at_end ? {1'b0, last_position - position} : 11'd0;
  wire [10:0] lacked_at_close = lacks_at_close ? {1'b0, row_pairs - row_count} : 11'd0;
  wire [10:0] short_lacked = lacked_at_end + lacked_at_close;

  // Detect status conditions
  wire length_error = gap | closes_row | stray_beat | (row_ends & ~at_last_position) | (next_beat & ~below_width);
  wire [10:0] row_limit = {1'b0, expected_row} + {8'd0, cfg_stagger};
  wire order_error = (short_start & ~normal_start) | frame_ends | (long_start & ({1'b0, pin_row} > row_limit));

  // Update frame and row state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      row_open <= 1'b0;
      row_short <= 1'b0;
      row_history <= 1'b0;
      row_index <= 10'd0;
      row_count <= 10'd0;
    end else begin
      if (frame_start_beat) begin
        frame_active <= 1'b1;
      end
      if (start_beat) begin
        row_open <= ~pin_end;
        row_short <= pin_short;
        row_history <= normal_start;
        row_index <= pin_row;
        row_count <= 10'd1;
      end else if (next_beat) begin
        if (pin_end) begin
          row_open <= 1'b0;
        end
        if (below_width) begin
          row_count <= row_count + 10'd1;
        end
      end
    end
  end

  // Track the expected short row and whether it has reached the height
  wire [9:0] expected_row_next = frame_start_beat ? 10'd0 : (advances ? pin_row + 10'd1 : expected_row);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_row <= 10'd0;
      expected_slot <= 3'd0;
      expected_full <= 1'b0;
    end else begin
      expected_row <= expected_row_next;
      expected_full <= expected_row_next >= cfg_frame_height;
      if (frame_start_beat) begin
        expected_slot <= 3'd0;
      end else if (advances) begin
        expected_slot <= next_slot;
      end
    end
  end

  // Register the pair for the filters and the ring
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      filter_valid <= 1'b0;
      filter_row_start <= 1'b0;
      filter_tag <= 12'd0;
      ring_write_valid <= 1'b0;
      ring_write_first <= 1'b0;
      ring_write_last <= 1'b0;
      ring_write_close <= 1'b0;
      ring_write_slot <= 3'd0;
      ring_overrun <= 1'b0;
      row_length_error <= 1'b0;
      prefetch_shortfall <= 11'd0;
      prefetch_skip_rows <= 10'd0;
      ring_read_restart <= 1'b0;
    end else begin
      frame_start <= frame_start_beat;
      ring_read_restart <= frame_start_beat;
      filter_valid <= counted & beat_short;
      filter_row_start <= short_start;
      filter_tag <= {last_counted, pin_start, pin_start ? pin_row : row_index};
      ring_write_valid <= counted & ~beat_short;
      ring_write_first <= long_start;
      ring_write_last <= last_counted & ~beat_short;
      ring_write_close <= closes_row & ~row_short & (row_count < row_pairs);
      if (long_start) begin
        ring_write_slot <= row_slot;
      end
      ring_overrun <= order_error;
      row_length_error <= length_error;
      prefetch_shortfall <= history_on ? short_lacked : 11'd0;
      prefetch_skip_rows <= history_on ? skip_rows : 10'd0;
    end
  end

  always @(posedge clk) begin
    pair_data <= pin_data;
  end

  // Send the commands decided from the pin registers
  assign frame_start_sampled = frame_start_beat;
  assign ring_read_pop = short_pair;
  assign ring_read_swap = short_start_now;
  assign ring_read_slot = expected_slot;
  assign prefetch_request = history_pair & history_on;

  // Flag the lack of a row that the start beat ends in the same clock
  // The start beat's own pair is served before the shortfall register
  // holds the lack, so the FIFO's zero test takes it from here.
  assign prefetch_close_lack = lacks_at_close & history_on;

  // Delay the write-back mode of the pair to t+10
  // The FIFO registers it once more beside the filter outputs, so the long
  // wire to the north row ends at a flop.
  wire writing = history_on | history_write_only;
  reg [19:0] mode_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_delay <= 20'd0;
    end else begin
      mode_delay <= {mode_delay[17:0], history_write_only, writing & beat_history};
    end
  end

  assign writeback_write = mode_delay[18];
  assign writeback_force = mode_delay[19];

  // Delay the write-back shortfall to e+11, so the FIFO adds it at e+12
  // The lack of a row that a start beat ends joins one stage later, so it
  // counts at s+11, ahead of the word of the start beat's own pair. The
  // stage it joins is then empty, since no row ended in the clock before.
  wire [10:0] end_lacked = writing ? lacked_at_end : 11'd0;
  wire [10:0] close_lacked = writing ? lacked_at_close : 11'd0;
  reg [120:0] shortfall_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shortfall_delay <= 121'd0;
    end else begin
      shortfall_delay <= {shortfall_delay[109:11], shortfall_delay[10:0] + close_lacked, end_lacked};
    end
  end

  assign writeback_shortfall = shortfall_delay[120:110];

  // Delay the write-back skipped rows to s+11 in the same way
  wire [9:0] writeback_rows = writing ? skip_rows : 10'd0;
  reg [109:0] skip_rows_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_rows_delay <= 110'd0;
    end else begin
      skip_rows_delay <= {skip_rows_delay[99:0], writeback_rows};
    end
  end

  assign writeback_skip_rows = skip_rows_delay[109:100];

endmodule
