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
  localparam [9:0] FIRST_READ = 10'd3;

  // Write path state
  reg row_active;
  reg flush_pending;
  reg [4:0] slot_write_enable;
  reg [2:0] row_slot;
  reg [1:0] row_phase;
  reg [8:0] row_address;
  reg [23:0] hold;
  reg [8:0] write_address;
  reg [31:0] write_data;

  // Gate the write path outside long rows
  wire write_clock;
  wire write_activity = write_valid | write_close | flush_pending;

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
  // once when a start beat closes the row. Its zero words are left pending
  // for the slot.
  wire close_now = write_close & row_active & (row_phase != 2'd0);
  wire partial_now = close_now | flush_pending;
  reg [31:0] partial_word;

  always @* begin
    case (row_phase)
      2'd1: partial_word = {8'd0, hold[23:0]};
      2'd2: partial_word = {16'd0, hold[15:0]};
      default: partial_word = {24'd0, hold[7:0]};
    endcase
  end

  wire emit = emit_pair | partial_now;
  wire [31:0] emit_data = partial_now ? partial_word : pair_word;

  // Update the row state on the gated clock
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
    write_address <= row_address;
    write_data <= emit_data;
  end

  // Control the row and the write enables on the free clock
  // The write enables stay on the free clock, so a gate that stops cannot
  // leave a write asserted at a macro.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      flush_pending <= 1'b0;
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
      slot_write_enable <= emit ? (5'd1 << row_slot) : 5'd0;
    end
  end

  // Place the zero words of a part-filled group
  // Zeros in words 1 and 2 go straight into the first group's flops, whose
  // SRAM words are never read. Zeros in words 4 and 5 go to a mask, and
  // zeros further on to the slot's far record, which holds one group.
  wire [1:0] new_zeros = (row_phase == 2'd1) ? 2'b11 : ((row_phase == 2'd2) ? 2'b01 : 2'b00);
  wire new_record = partial_now & (new_zeros != 2'b00);
  wire new_far = row_address > 9'd4;
  wire [1:0] new_near_zeros = (row_address == 9'd3) ? new_zeros : ((row_address == 9'd4) ? {new_zeros[0], 1'b0} : 2'b00);
  wire [1:0] new_group_zeros = (row_address == 9'd0) ? new_zeros : ((row_address == 9'd1) ? {new_zeros[0], 1'b0} : 2'b00);

  // Pending zero words of each slot
  // A packed word to the same address cancels a pending word, and each SRAM
  // writes its own slot's pending words, the far record first, in clocks
  // when the packer does not write that slot.
  wire [64:0] zero_state;
  wire [4:0] zero_write_enable;
  wire [44:0] slot_write_address;
  wire [159:0] slot_write_data;
  wire [479:0] first_group;

  genvar slot;
  generate
    for (slot = 0; slot < 5; slot = slot + 1) begin : ring_slot
      reg [1:0] near;
      reg [1:0] far;
      reg [8:0] far_first;
      reg zero_write;
      reg [8:0] zero_address;
      reg [95:0] group;
      reg [8:0] drain_address;
      wire packing = emit & (row_slot == slot);
      wire recording = new_record & (row_slot == slot);
      wire [8:0] far_second = far_first + 9'd1;
      wire pending = (near != 2'd0) | (far != 2'd0);
      wire draining = pending & ~packing;
      wire [1:0] near_written = {row_address == 9'd5, row_address == 9'd4} & {2{packing}};
      wire [1:0] far_written = {row_address == far_second, row_address == far_first} & {2{packing}};
      wire [1:0] far_drained = {far == 2'b10, far[0]} & {2{draining}};
      wire [1:0] near_drained = {near == 2'b10, near[0]} & {2{draining & (far == 2'b00)}};
      wire [8:0] port_address = slot_write_enable[slot] ? write_address : zero_address;
      wire [31:0] port_data = write_data & {32{slot_write_enable[slot]}};
      wire port_write = slot_write_enable[slot] | zero_write;

      // Drain one zero word a clock, the far record first
      always @* begin
        if (far[0]) begin
          drain_address = far_first;
        end else if (far[1]) begin
          drain_address = far_second;
        end else if (near[0]) begin
          drain_address = 9'd4;
        end else begin
          drain_address = 9'd5;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          near <= 2'd0;
          far <= 2'd0;
          zero_write <= 1'b0;
        end else begin
          near <= (near & ~near_written & ~near_drained) | ({2{recording}} & new_near_zeros);
          if (recording && new_far) begin
            far <= new_zeros;
          end else begin
            far <= far & ~far_written & ~far_drained;
          end
          zero_write <= draining;
        end
      end

      always @(posedge clk) begin
        if (recording && new_far) begin
          far_first <= row_address + 9'd1;
        end
        if (draining) begin
          zero_address <= drain_address;
        end
      end

      // Keep the first group of the slot in flops
      // The flops take each word from the packer, a clock before the SRAM
      // does, so that they sit with the unpack in the logic band and not
      // with the write registers below the ring.
      always @(posedge clk) begin
        if (packing && row_address == 9'd0) begin
          group[31:0] <= emit_data;
        end
        if (packing && row_address == 9'd1) begin
          group[63:32] <= emit_data;
        end
        if (packing && row_address == 9'd2) begin
          group[95:64] <= emit_data;
        end
        if (recording && new_group_zeros[0]) begin
          group[63:32] <= 32'd0;
        end
        if (recording && new_group_zeros[1]) begin
          group[95:64] <= 32'd0;
        end
      end

      assign zero_state[slot * 13 +: 13] = {far_first, far, near};
      assign zero_write_enable[slot] = zero_write;
      assign slot_write_address[slot * 9 +: 9] = port_address;
      assign slot_write_data[slot * 32 +: 32] = port_data;
      assign first_group[slot * 96 +: 96] = group;
    end
  endgenerate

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
    .write_enable(slot_write_enable[0] | zero_write_enable[0]),
    .write_address(slot_write_address[8:0]),
    .write_data(slot_write_data[31:0]),
    .read_enable(read_enable[0]),
    .read_address(read_address),
    .read_data(read_data0)
  );

  sram_512x32 u_slot1 (
    .clk(clk),
    .write_enable(slot_write_enable[1] | zero_write_enable[1]),
    .write_address(slot_write_address[17:9]),
    .write_data(slot_write_data[63:32]),
    .read_enable(read_enable[1]),
    .read_address(read_address),
    .read_data(read_data1)
  );

  sram_512x32 u_slot2 (
    .clk(clk),
    .write_enable(slot_write_enable[2] | zero_write_enable[2]),
    .write_address(slot_write_address[26:18]),
    .write_data(slot_write_data[95:64]),
    .read_enable(read_enable[2]),
    .read_address(read_address),
    .read_data(read_data2)
  );

  sram_512x32 u_slot3 (
    .clk(clk),
    .write_enable(slot_write_enable[3] | zero_write_enable[3]),
    .write_address(slot_write_address[35:27]),
    .write_data(slot_write_data[127:96]),
    .read_enable(read_enable[3]),
    .read_address(read_address),
    .read_data(read_data3)
  );

  sram_512x32 u_slot4 (
    .clk(clk),
    .write_enable(slot_write_enable[4] | zero_write_enable[4]),
    .write_address(slot_write_address[44:36]),
    .write_data(slot_write_data[159:128]),
    .read_enable(read_enable[4]),
    .read_address(read_address),
    .read_data(read_data4)
  );

  // Read-ahead buffers
  // One buffer serves the short row in progress and the other reads ahead
  // the slot of the next short row. They change roles at each short row
  // start. Both read from word 3, since the first group is in flops.
  reg current_is_b;
  reg [2:0] current_slot;
  reg [1:0] phase;
  reg in_first_group;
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

  // Find the reads of pending zero words
  function automatic zero_at;
    input [64:0] state;
    input [2:0] slot_index;
    input [9:0] address;
    reg [12:0] pending;
    begin
      case (slot_index)
        3'd0: pending = state[12:0];
        3'd1: pending = state[25:13];
        3'd2: pending = state[38:26];
        3'd3: pending = state[51:39];
        default: pending = state[64:52];
      endcase
      zero_at = (pending[0] & (address == 10'd4)) | (pending[1] & (address == 10'd5))
          | (pending[2] & (address == {1'b0, pending[12:4]})) | (pending[3] & (address == {1'b0, pending[12:4]} + 10'd1));
    end
  endfunction

  wire zero_a = zero_at(zero_state, slot_a, address_a);
  wire zero_b = zero_at(zero_state, slot_b, address_b);

  // Read only behind the writer of the same slot and its pending zeros
  wire row_context = row_active | flush_pending;
  wire blocked_a = (row_context & (row_slot == slot_a) & (address_a >= {1'b0, row_address})) | (starting & (write_slot == slot_a)) | zero_a;
  wire blocked_b = (row_context & (row_slot == slot_b) & (address_b >= {1'b0, row_address})) | (starting & (write_slot == slot_b)) | zero_b;

  wire captured = captured_slot != 5'd0;

  // Issue one read a clock
  // In a clock in which the current row takes a pair its buffer reads
  // first. In any other clock the next row's buffer does, so that a short
  // row's word 3 is issued by its start beat. Each credit counts the entries
  // of its buffer neither filled nor awaited.
  wire current_first = read_pop & ~read_swap;
  wire a_first = current_is_b ? ~current_first : current_first;
  wire want_a = ((credit_a != 3'd0) | pop_lag_a) & (address_a < row_words) & ~blocked_a;
  wire want_b = ((credit_b != 3'd0) | pop_lag_b) & (address_b < row_words) & ~blocked_b;
  wire issue_a = want_a & (a_first | ~want_b);
  wire issue_b = want_b & (~a_first | ~want_a);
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
      address_a <= FIRST_READ;
      address_b <= FIRST_READ;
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
      address_a <= clear_a ? FIRST_READ : (issue_a ? address_a_up : address_a);
      address_b <= clear_b ? FIRST_READ : (issue_b ? address_b_up : address_b);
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
  // The first group comes from flops and pops nothing.
  wire pop_word = read_pop & ~read_swap & (phase != 2'd0) & ~in_first_group;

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

  // Read the first group of a slot
  function automatic [95:0] slot_group;
    input [479:0] groups;
    input [2:0] slot_index;
    begin
      case (slot_index)
        3'd0: slot_group = groups[95:0];
        3'd1: slot_group = groups[191:96];
        3'd2: slot_group = groups[287:192];
        3'd3: slot_group = groups[383:288];
        default: slot_group = groups[479:384];
      endcase
    end
  endfunction

  wire [95:0] current_group = slot_group(first_group, current_slot);
  wire [95:0] start_group = slot_group(first_group, read_slot);
  wire [31:0] group_word0 = current_group[31:0];
  wire [31:0] group_word1 = current_group[63:32];
  wire [31:0] group_word2 = current_group[95:64];

  // Unpack the long pair of the current position
  wire pop_lag = current_is_b ? pop_lag_b : pop_lag_a;
  wire [95:0] current_entries = current_is_b ? entries_b[95:0] : entries_a[95:0];
  wire [31:0] buffer_first = pop_lag ? current_entries[63:32] : current_entries[31:0];
  wire [31:0] buffer_second = pop_lag ? current_entries[95:64] : current_entries[63:32];
  wire [31:0] group_first = (phase == 2'd1) ? group_word0 : ((phase == 2'd2) ? group_word1 : group_word2);
  wire [31:0] group_second = (phase == 2'd1) ? group_word1 : group_word2;
  wire [31:0] first_word = in_first_group ? group_first : buffer_first;
  wire [31:0] second_word = in_first_group ? group_second : buffer_second;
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
    long_pair <= read_swap ? start_group[23:0] : unpacked;
  end

  // Swap the buffer roles and step the pair phase
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_is_b <= 1'b0;
      current_slot <= 3'd0;
      phase <= 2'd0;
      in_first_group <= 1'b0;
    end else begin
      if (read_swap) begin
        current_is_b <= ~current_is_b;
        current_slot <= read_slot;
        phase <= 2'd1;
        in_first_group <= 1'b1;
      end else if (read_pop) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          in_first_group <= 1'b0;
        end
      end
    end
  end

endmodule
