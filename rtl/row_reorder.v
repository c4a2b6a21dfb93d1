// Row reorder ring

module row_reorder (
  input clk,
  input rst_n,
  input scan_en,
  input [7:0] cfg_width,

  // Long-row write stream at t+1
  input write_valid,
  input write_first,
  input write_last,
  input write_close,
  input [2:0] write_slot,
  input [23:0] write_pair,

  // Read control: pop and swap during t..t+1, restart at t+1
  input read_pop,
  input read_swap,
  input read_restart,
  input [2:0] read_slot,

  // Long pair at t+1
  output reg [23:0] long_pair
);

  localparam DEPTH = 5;

  // Write path state
  reg row_active;
  reg flush_pending;
  reg [1:0] zero_count;
  reg [4:0] slot_write_enable;
  reg [2:0] row_slot;
  reg [1:0] row_phase;
  reg [8:0] row_address;
  reg [23:0] hold;
  reg [2:0] zero_slot;
  reg [8:0] zero_address;
  reg [8:0] write_address;
  reg [31:0] write_data;

  // Gate the write path outside long rows
  wire write_clock;
  wire write_activity = write_valid | write_close | flush_pending | (zero_count != 2'd0);

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_activity),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  // Pack four pairs into three words
  wire [1:0] pair_phase = write_first ? 2'd0 : row_phase;
  wire emit_pair = write_valid & (pair_phase != 2'd0);
  reg [31:0] pair_word;
  reg [23:0] hold_next;

  always @* begin
    case (pair_phase)
      2'd1: pair_word = {write_pair[7:0], hold[23:0]};
      2'd2: pair_word = {write_pair[15:0], hold[15:0]};
      default: pair_word = {write_pair[23:0], hold[7:0]};
    endcase
  end

  always @* begin
    case (pair_phase)
      2'd0: hold_next = write_pair;
      2'd1: hold_next = {8'd0, write_pair[23:8]};
      default: hold_next = {16'd0, write_pair[23:16]};
    endcase
  end

  // Finish a group that a row left incomplete
  // The part-filled word goes out in the cycle after the last pair, or at
  // once when a start beat closes the row. The zero words of the group wait
  // for cycles without a packed word.
  wire close_now = write_close & row_active & (row_phase != 2'd0);
  wire partial_now = close_now | flush_pending;
  wire [1:0] zeros_after = (row_phase == 2'd1) ? 2'd2 : ((row_phase == 2'd2) ? 2'd1 : 2'd0);
  reg [31:0] partial_word;

  always @* begin
    case (row_phase)
      2'd1: partial_word = {8'd0, hold[23:0]};
      2'd2: partial_word = {16'd0, hold[15:0]};
      default: partial_word = {24'd0, hold[7:0]};
    endcase
  end

  wire emit_zero = (zero_count != 2'd0) & ~emit_pair & ~partial_now;
  wire emit = emit_pair | partial_now | emit_zero;
  wire [2:0] emit_slot = emit_zero ? zero_slot : row_slot;
  wire [8:0] emit_address = emit_zero ? zero_address : row_address;
  wire [31:0] emit_data = emit_zero ? 32'd0 : (partial_now ? partial_word : pair_word);

  // Update the row and zero-word state on the gated clock
  always @(posedge write_clock) begin
    if (write_valid) begin
      hold <= hold_next;
      row_phase <= pair_phase + 2'd1;
    end
    if (write_valid && write_first) begin
      row_slot <= write_slot;
      row_address <= 9'd0;
    end else if (emit_pair) begin
      row_address <= row_address + 9'd1;
    end
    if (partial_now) begin
      zero_slot <= row_slot;
      zero_address <= row_address + 9'd1;
    end else if (emit_zero) begin
      zero_address <= zero_address + 9'd1;
    end
    write_address <= emit_address;
    write_data <= emit_data;
  end

  // Control the row and the write enables on the free clock
  // The write enables stay on the free clock, so a gate that stops cannot
  // leave a write asserted at a macro.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      flush_pending <= 1'b0;
      zero_count <= 2'd0;
      slot_write_enable <= 5'd0;
    end else begin
      if (write_valid && write_first) begin
        row_active <= ~write_last;
      end else if (write_valid && write_last) begin
        row_active <= 1'b0;
      end else if (write_close) begin
        row_active <= 1'b0;
      end
      flush_pending <= write_valid & write_last & (pair_phase != 2'd3);
      if (partial_now) begin
        zero_count <= zeros_after;
      end else if (emit_zero) begin
        zero_count <= zero_count - 2'd1;
      end
      slot_write_enable <= emit ? (5'd1 << emit_slot) : 5'd0;
    end
  end

  // Ring slots
  reg [4:0] read_enable;
  reg [8:0] read_address;
  wire [31:0] read_data0;
  wire [31:0] read_data1;
  wire [31:0] read_data2;
  wire [31:0] read_data3;
  wire [31:0] read_data4;

  sram_512x32 u_slot0 (
    .clk(clk),
    .write_enable(slot_write_enable[0]),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable[0]),
    .read_address(read_address),
    .read_data(read_data0)
  );

  sram_512x32 u_slot1 (
    .clk(clk),
    .write_enable(slot_write_enable[1]),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable[1]),
    .read_address(read_address),
    .read_data(read_data1)
  );

  sram_512x32 u_slot2 (
    .clk(clk),
    .write_enable(slot_write_enable[2]),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable[2]),
    .read_address(read_address),
    .read_data(read_data2)
  );

  sram_512x32 u_slot3 (
    .clk(clk),
    .write_enable(slot_write_enable[3]),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable[3]),
    .read_address(read_address),
    .read_data(read_data3)
  );

  sram_512x32 u_slot4 (
    .clk(clk),
    .write_enable(slot_write_enable[4]),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable[4]),
    .read_address(read_address),
    .read_data(read_data4)
  );

  // Read-ahead buffers
  // One buffer serves the short row in progress and the other reads ahead
  // the slot of the next short row. They change roles at each short row start.
  reg current_is_b;
  reg [2:0] current_slot;
  reg [1:0] phase;
  reg pop_lag_a;
  reg pop_lag_b;
  reg [9:0] address_a;
  reg [9:0] address_b;
  reg [2:0] credit_a;
  reg [2:0] credit_b;
  reg issue_buffer;
  reg issue_cancelled;
  reg [4:0] latched_slot;
  reg latched_buffer;
  reg [4:0] captured_slot;
  reg captured_buffer;
  reg [159:0] capture_data;

  wire [DEPTH*32-1:0] entries_a;
  wire [DEPTH*32-1:0] entries_b;

  wire [2:0] slot_a = current_is_b ? read_slot : current_slot;
  wire [2:0] slot_b = current_is_b ? current_slot : read_slot;
  wire [9:0] row_words = {1'b0, cfg_width, 1'b0} + {2'd0, cfg_width};

  // Empty a buffer when it changes slot or its slot starts a new long row
  // A long row start leaves the current buffer alone. Its short row has
  // ended, and refilling it would take read cycles from the next buffer.
  wire starting = write_valid & write_first;
  wire clear_a = (read_swap & ~current_is_b) | (read_restart & current_is_b) | (starting & current_is_b & (write_slot == slot_a));
  wire clear_b = (read_swap & current_is_b) | (read_restart & ~current_is_b) | (starting & ~current_is_b & (write_slot == slot_b));

  // Read only behind the writer of the same slot
  wire row_context = row_active | flush_pending;
  wire zero_context = zero_count != 2'd0;
  wire blocked_a = (row_context & (row_slot == slot_a) & (address_a >= {1'b0, row_address})) | (zero_context & (zero_slot == slot_a) & (address_a >= {1'b0, zero_address})) | (starting & (write_slot == slot_a));
  wire blocked_b = (row_context & (row_slot == slot_b) & (address_b >= {1'b0, row_address})) | (zero_context & (zero_slot == slot_b) & (address_b >= {1'b0, zero_address})) | (starting & (write_slot == slot_b));

  wire captured = captured_slot != 5'd0;

  // Issue one read a clock, the current buffer first
  // Each credit counts the entries of its buffer neither filled nor awaited.
  wire want_a = ((credit_a != 3'd0) | pop_lag_a) & (address_a < row_words) & ~blocked_a;
  wire want_b = ((credit_b != 3'd0) | pop_lag_b) & (address_b < row_words) & ~blocked_b;
  wire issue_a = want_a & (~current_is_b | ~want_b);
  wire issue_b = want_b & (current_is_b | ~want_a);
  wire [2:0] issue_slot = issue_b ? slot_b : slot_a;
  wire [9:0] issue_address = issue_b ? address_b : address_a;

  // Drop reads whose buffer was emptied
  // A read issued in the clock that empties its buffer still reaches the
  // macro but is dropped, so the late swap does not gate the issue.
  wire clear_issued = (issue_buffer ? clear_b : clear_a) | issue_cancelled;
  wire clear_latched = latched_buffer ? clear_b : clear_a;
  wire [9:0] address_a_up = address_a + 10'd1;
  wire [9:0] address_b_up = address_b + 10'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 5'd0;
      issue_buffer <= 1'b0;
      issue_cancelled <= 1'b0;
      latched_slot <= 5'd0;
      latched_buffer <= 1'b0;
      captured_slot <= 5'd0;
      captured_buffer <= 1'b0;
      address_a <= 10'd0;
      address_b <= 10'd0;
      // A is the current buffer after reset but serves no row, so it starts
      // without credit to leave the read port to B.
      credit_a <= 3'd0;
      credit_b <= DEPTH;
    end else begin
      credit_a <= clear_a ? DEPTH : credit_a - {2'd0, issue_a} + {2'd0, pop_lag_a};
      credit_b <= clear_b ? DEPTH : credit_b - {2'd0, issue_b} + {2'd0, pop_lag_b};
      read_enable <= (issue_a | issue_b) ? (5'd1 << issue_slot) : 5'd0;
      issue_buffer <= issue_b;
      issue_cancelled <= issue_b ? clear_b : clear_a;
      latched_slot <= clear_issued ? 5'd0 : read_enable;
      latched_buffer <= issue_buffer;
      captured_slot <= clear_latched ? 5'd0 : latched_slot;
      captured_buffer <= latched_buffer;
      address_a <= clear_a ? 10'd0 : (issue_a ? address_a_up : address_a);
      address_b <= clear_b ? 10'd0 : (issue_b ? address_b_up : address_b);
    end
  end

  always @(posedge clk) begin
    read_address <= issue_address[8:0];
  end

  // Capture read data at each macro
  always @(posedge clk) begin
    capture_data <= {read_data4, read_data3, read_data2, read_data1, read_data0};
  end

  // Select the captured slot into the buffers
  wire [31:0] captured_word = ({32{captured_slot[0]}} & capture_data[31:0]) | ({32{captured_slot[1]}} & capture_data[63:32]) | ({32{captured_slot[2]}} & capture_data[95:64]) | ({32{captured_slot[3]}} & capture_data[127:96]) | ({32{captured_slot[4]}} & capture_data[159:128]);

  // Shift a buffer one edge after its word is used
  // The pop decision comes late from the pin registers, so it only sets a
  // flag here, and the unpack view skips the word that is still in place.
  wire pop_word = read_pop & ~read_swap & (phase != 2'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_lag_a <= 1'b0;
      pop_lag_b <= 1'b0;
    end else begin
      pop_lag_a <= pop_word & ~current_is_b & ~clear_a;
      pop_lag_b <= pop_word & current_is_b & ~clear_b;
    end
  end

  word_buffer #(
    .DEPTH(DEPTH)
  ) u_buffer_a (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_a),
    .push(captured & ~captured_buffer),
    .push_data(captured_word),
    .pop(pop_lag_a),
    .entries(entries_a)
  );

  word_buffer #(
    .DEPTH(DEPTH)
  ) u_buffer_b (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear_b),
    .push(captured & captured_buffer),
    .push_data(captured_word),
    .pop(pop_lag_b),
    .entries(entries_b)
  );

  // Unpack the long pair of the current position
  wire pop_lag = current_is_b ? pop_lag_b : pop_lag_a;
  wire [95:0] current_entries = current_is_b ? entries_b[95:0] : entries_a[95:0];
  wire [31:0] first_word = pop_lag ? current_entries[63:32] : current_entries[31:0];
  wire [31:0] second_word = pop_lag ? current_entries[95:64] : current_entries[63:32];
  wire [31:0] next_row_word = current_is_b ? entries_a[31:0] : entries_b[31:0];
  reg [23:0] unpacked;

  always @* begin
    case (phase)
      2'd0: unpacked = first_word[23:0];
      2'd1: unpacked = {second_word[15:0], first_word[31:24]};
      2'd2: unpacked = {second_word[7:0], first_word[31:16]};
      default: unpacked = first_word[31:8];
    endcase
  end

  always @(posedge clk) begin
    long_pair <= read_swap ? next_row_word[23:0] : unpacked;
  end

  // Swap the buffer roles and step the pair phase
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_is_b <= 1'b0;
      current_slot <= 3'd0;
      phase <= 2'd0;
    end else begin
      if (read_swap) begin
        current_is_b <= ~current_is_b;
        current_slot <= read_slot;
        phase <= 2'd1;
      end else if (read_pop) begin
        phase <= phase + 2'd1;
      end
    end
  end

endmodule
