// Read buffer swap check

module reorder_swap_check (
  input clk,
  input rst_n,
  input pix_in_valid,
  input [23:0] pix_in_data,
  input pix_in_short,
  input [9:0] pix_in_row,
  input pix_in_start,
  input pix_in_end,
  output irregular,
  output witness
);

  // Shadow register reset values
  // A pixel side reset loads them, and they hold until the copy point of
  // the first frame, which lies beyond the clocks that this check covers.
  localparam [7:0] WIDTH = 8'd160;
  localparam [2:0] STAGGER = 3'd4;
  localparam [9:0] HEIGHT = 10'd960;
  localparam LIMIT = 3'd7;

  // Row control
  wire frame_start;
  wire frame_start_sampled;
  wire filter_valid;
  wire filter_row_start;
  wire [11:0] filter_tag;
  wire [23:0] pair_data;
  wire ring_write_valid;
  wire ring_write_first;
  wire ring_write_last;
  wire ring_write_close;
  wire [2:0] ring_write_slot;
  wire ring_read_pop;
  wire ring_read_swap;
  wire ring_read_restart;
  wire [2:0] ring_read_slot;
  wire prefetch_request;
  wire [10:0] prefetch_shortfall;
  wire [9:0] prefetch_skip_rows;
  wire writeback_write;
  wire writeback_force;
  wire [10:0] writeback_shortfall;
  wire [9:0] writeback_skip_rows;
  wire ring_overrun;
  wire row_length_error;

  pixel_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_data(pix_in_data),
    .pix_in_short(pix_in_short),
    .pix_in_row(pix_in_row),
    .pix_in_start(pix_in_start),
    .pix_in_end(pix_in_end),
    .cfg_width(WIDTH),
    .cfg_stagger(STAGGER),
    .cfg_frame_height(HEIGHT),
    .history_on(1'b0),
    .history_write_only(1'b0),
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
    .prefetch_shortfall(prefetch_shortfall),
    .prefetch_skip_rows(prefetch_skip_rows),
    .writeback_write(writeback_write),
    .writeback_force(writeback_force),
    .writeback_shortfall(writeback_shortfall),
    .writeback_skip_rows(writeback_skip_rows),
    .ring_overrun(ring_overrun),
    .row_length_error(row_length_error)
  );

  // Both rings
  (* keep *) wire [23:0] original_pair;
  (* keep *) wire [23:0] mutant_pair;

  row_reorder original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_width(WIDTH),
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
    .long_pair(original_pair)
  );

  row_reorder_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_width(WIDTH),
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
    .long_pair(mutant_pair)
  );

  // Flag the beats that the search leaves out
  // Gaps, stray beats, starts inside an open row and rows out of order only
  // make a witness harder to read. Rows shorter than ROW_WIDTH/2 stay in,
  // since no witness exists without one.
  assign irregular = u_input.gap | u_input.stray_beat | u_input.closes_row | u_input.order_error;

  function automatic [2:0] saturate;
    input [3:0] value;
    saturate = value[3] ? LIMIT : value[2:0];
  endfunction

  // Follow B + g of the last long row of each slot, saturated at 7
  // As the interface document counts it: the row's beats plus the clocks
  // since its last beat. A row cut by a start beat ends on the clock before.
  wire long_start = u_input.long_start;
  wire long_beat = u_input.next_beat & ~u_input.row_short;
  wire long_open = u_input.row_open & ~u_input.row_short;
  wire long_cut = u_input.start_beat & long_open;
  wire long_end = (long_start | long_beat) & u_input.pin_end;
  wire short_start = u_input.short_start_now;
  wire [2:0] read_slot = u_input.expected_slot;

  reg [2:0] open_slot;
  reg [2:0] open_beats;
  reg [14:0] span;

  wire [2:0] end_slot = long_start ? u_input.row_slot : open_slot;
  wire [2:0] end_beats = long_start ? 3'd1 : saturate({1'b0, open_beats} + 4'd1);
  wire [2:0] read_span = (long_cut && open_slot == read_slot) ? open_beats : span[read_slot * 3 +: 3];
  wire limited = short_start & (read_span < LIMIT);

  integer k;

  always @(posedge clk) begin
    if (long_start) begin
      open_slot <= u_input.row_slot;
      open_beats <= 3'd1;
    end else if (long_beat) begin
      open_beats <= saturate({1'b0, open_beats} + 4'd1);
    end
    for (k = 0; k < 5; k = k + 1) begin
      if (long_end && end_slot == k) begin
        span[k * 3 +: 3] <= end_beats;
      end else if (long_cut && open_slot == k) begin
        span[k * 3 +: 3] <= saturate({1'b0, open_beats} + 4'd1);
      end else begin
        span[k * 3 +: 3] <= saturate({1'b0, span[k * 3 +: 3]} + 4'd1);
      end
    end
  end

  // Mark the ring words that hold known long pixels
  // A word is known once written after reset. A short row that starts
  // within the read-ahead limit makes its whole slot unknown, as the model
  // does, and writes count again only from the slot's next long row start.
  wire [4:0] macro_write = {original.u_slot4.u_macro.write_pending, original.u_slot3.u_macro.write_pending,
      original.u_slot2.u_macro.write_pending, original.u_slot1.u_macro.write_pending,
      original.u_slot0.u_macro.write_pending};
  wire [14:0] macro_address = {original.u_slot4.u_macro.write_address[2:0],
      original.u_slot3.u_macro.write_address[2:0], original.u_slot2.u_macro.write_address[2:0],
      original.u_slot1.u_macro.write_address[2:0], original.u_slot0.u_macro.write_address[2:0]};

  reg [39:0] known;
  reg [4:0] tainted;

  always @(posedge clk) begin
    for (k = 0; k < 5; k = k + 1) begin
      if (limited && read_slot == k) begin
        known[k * 8 +: 8] <= 8'd0;
        tainted[k] <= 1'b1;
      end else begin
        if (macro_write[k] && !tainted[k]) begin
          known[k * 8 + macro_address[k * 3 +: 3]] <= 1'b1;
        end
        if (long_start && u_input.row_slot == k) begin
          tainted[k] <= 1'b0;
        end
      end
    end
  end

  // Count the pairs of the short row in flight
  // Only the first short row after reset is checked, which keeps the
  // witness clear of short rows too close to read ahead for.
  reg [2:0] short_slot;
  reg [1:0] short_rows;
  reg [7:0] next_position;
  wire [7:0] position = filter_row_start ? 8'd0 : next_position;

  always @(posedge clk) begin
    if (!rst_n) begin
      short_rows <= 2'd0;
    end else if (short_start && short_rows != 2'd3) begin
      short_rows <= short_rows + 2'd1;
    end
    if (short_start) begin
      short_slot <= read_slot;
    end
    if (filter_valid) begin
      next_position <= position + 8'd1;
    end
  end

  // Read the long pair that the ring holds for this position
  wire [255:0] slot_words [0:4];
  assign slot_words[0] = original.u_slot0.u_macro.words;
  assign slot_words[1] = original.u_slot1.u_macro.words;
  assign slot_words[2] = original.u_slot2.u_macro.words;
  assign slot_words[3] = original.u_slot3.u_macro.words;
  assign slot_words[4] = original.u_slot4.u_macro.words;

  wire [9:0] first_address = 10'd3 * {4'd0, position[7:2]};
  wire in_model = first_address < 10'd6;
  wire [95:0] group = slot_words[short_slot][first_address[2:0] * 32 +: 96];
  wire [2:0] group_known = known[short_slot * 8 + first_address[2:0] +: 3];
  (* keep *) wire [23:0] expected_pair = group[position[1:0] * 24 +: 24];

  // Stop at the first limit of the SRAM model
  wire model_left = original.u_slot0.u_macro.left | original.u_slot1.u_macro.left
      | original.u_slot2.u_macro.left | original.u_slot3.u_macro.left | original.u_slot4.u_macro.left
      | mutant.u_slot0.u_macro.left | mutant.u_slot1.u_macro.left
      | mutant.u_slot2.u_macro.left | mutant.u_slot3.u_macro.left | mutant.u_slot4.u_macro.left;

  // Find a known long pair that the original gets right and the mutant wrong
  // The original must also have been right at every known pair before, so
  // that the sequence fails the mutant alone.
  wire checked = filter_valid & in_model & (&group_known) & ~tainted[short_slot] & (short_rows == 2'd1);
  reg original_wrong = 1'b0;

  always @(posedge clk) begin
    if (checked && original_pair != expected_pair) begin
      original_wrong <= 1'b1;
    end
  end

  assign witness = checked & ~original_wrong & ~model_left & (original_pair == expected_pair)
      & (mutant_pair != expected_pair);

endmodule

// SRAM macro with 8 words
// Port 0 writes at the falling edge and port 1 reads at it, each from the
// address registered at the rising edge. An access beyond 8 words, or a
// read of the word being written, sets left, and no witness counts after it.
// Eight words hold the first two groups, which is as far as a witness within
// the search reaches.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [8:0] addr0,
  input [31:0] din0,
  output [31:0] dout0,
  input clk1,
  input csb1,
  input [8:0] addr1,
  output [31:0] dout1
);

  reg [255:0] words;
  reg write_pending;
  reg [8:0] write_address;
  reg [31:0] write_data;
  reg read_pending;
  reg [8:0] read_address;
  reg [31:0] read_held;
  reg left = 1'b0;

  wire collision = write_pending & read_pending & (write_address == read_address);
  wire beyond = (~csb0 & ~web0 & (addr0[8:3] != 6'd0)) | (~csb1 & (addr1[8:3] != 6'd0));

  assign dout0 = 32'd0;
  assign dout1 = read_pending ? words[read_address[2:0] * 32 +: 32] : read_held;

  always @(posedge clk0) begin
    write_pending <= ~csb0 & ~web0;
    write_address <= addr0;
    write_data <= din0;
    if (write_pending) begin
      words[write_address[2:0] * 32 +: 32] <= write_data;
    end
  end

  always @(posedge clk1) begin
    read_pending <= ~csb1;
    read_address <= addr1;
    read_held <= dout1;
    if (collision || beyond) begin
      left <= 1'b1;
    end
  end

endmodule
