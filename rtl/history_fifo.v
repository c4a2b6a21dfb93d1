// History FIFO

module history_fifo #(
  parameter PREFETCH = 1
) (
  input clk,
  input rst_n,

  // History state and row width from config_sync, frame start beat from
  // pixel_input
  input [7:0] cfg_width,
  input history_on,
  input history_write_only,
  input history_flush,
  input frame_start_sampled,

  // Prefetch: north pins
  input hist_in_valid,
  input [31:0] hist_in_data,
  output hist_in_ready,

  // Prefetch: pair command and the lack of the row its start beat ends
  // during t..t+1, shortfall, skipped rows and head word at t+1
  input prefetch_request,
  input prefetch_close_lack,
  input [10:0] prefetch_shortfall,
  input [9:0] prefetch_skip_rows,
  output history_valid,
  output [31:0] history_word,
  output underrun,

  // Write-back: filter output at t+11, mode at t+10, shortfall and skipped
  // rows at e+11
  input word_valid,
  input [31:0] word_data,
  input word_write,
  input word_force,
  input [10:0] writeback_shortfall,
  input [9:0] writeback_skip_rows,
  output overflow,

  // Write-back: north pins
  output hist_out_valid,
  output [31:0] hist_out_data,
  input hist_out_ready
);

  localparam DEPTH = PREFETCH ? 5 : 6;
  localparam [31:0] FILLER_WORD = 32'hFF00_0000;

  wire [20:0] row_words = {11'd0, cfg_width, 2'b00};

  // Write port, driven by the branch below
  wire ram_write_enable;
  wire [31:0] ram_write_data;
  wire flush;
  wire buffer_pop;
  wire buffer_lag;
  reg [8:0] write_pointer;

  // Read port
  wire [31:0] ram_read_data;
  reg read_enable;
  reg [8:0] read_address;
  reg [8:0] read_pointer;
  reg read_latched;
  reg read_captured;
  reg [31:0] capture_data;
  reg [9:0] unread;

  sram_512x32 u_ram (
    .clk(clk),
    .write_enable(ram_write_enable),
    .write_address(write_pointer),
    .write_data(ram_write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(ram_read_data)
  );

  // Head buffer
  wire [32*DEPTH-1:0] buffer_entries;

  word_buffer #(
    .DEPTH(DEPTH)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(flush),
    .push(read_captured),
    .push_data(capture_data),
    .pop(buffer_pop),
    .entries(buffer_entries)
  );

  // Issue reads in order while the head buffer has room
  // A word is read at the edge after its write is latched, so a read can be
  // issued in the same cycle as the write it follows. The credit counts the
  // buffer entries neither filled nor awaited, and a word that is used but
  // not yet shifted out frees its entry already.
  reg [2:0] credit;
  wire room = (credit != 3'd0) | buffer_lag;
  wire issue = ((unread != 10'd0) | ram_write_enable) & room & ~flush;

  // Select precomputed counts with the late write and issue decisions
  wire [9:0] unread_up = unread + 10'd1;
  wire [9:0] unread_down = unread - 10'd1;
  wire [9:0] unread_next = (ram_write_enable & ~issue) ? unread_up : ((issue & ~ram_write_enable) ? unread_down : unread);
  wire [8:0] write_pointer_up = write_pointer + 9'd1;
  wire [8:0] read_pointer_up = read_pointer + 9'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      unread <= 10'd0;
      credit <= DEPTH;
      read_enable <= 1'b0;
      read_latched <= 1'b0;
      read_captured <= 1'b0;
    end else if (flush) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      unread <= 10'd0;
      credit <= DEPTH;
      read_enable <= 1'b0;
      read_latched <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      credit <= credit - {2'd0, issue} + {2'd0, buffer_pop};
      write_pointer <= ram_write_enable ? write_pointer_up : write_pointer;
      read_pointer <= issue ? read_pointer_up : read_pointer;
      unread <= unread_next;
      read_enable <= issue;
      read_latched <= read_enable;
      read_captured <= read_latched;
    end
  end

  always @(posedge clk) begin
    read_address <= read_pointer;
  end

  // Capture read data at the macro
  always @(posedge clk) begin
    capture_data <= ram_read_data;
  end

  generate
    if (PREFETCH) begin : prefetch

      // Predict the history state after the edge
      // It turns on at the edge after a frame start beat in write-only, and
      // off at the copy that flushes.
      wire on_next = (history_on & ~history_flush) | (history_write_only & frame_start_sampled);

      // Register the north pins
      reg ready;
      reg taken;
      reg [31:0] taken_data;
      wire take_now = hist_in_valid & ready;

      always @(posedge clk) begin
        taken_data <= hist_in_data;
      end

      // Make words taken at t-4 or earlier available to the pair of edge t
      reg [2:0] taken_delay;
      reg [9:0] available;

      // Count held words except the one taken at the last edge
      reg [9:0] held;

      // Keep the skip count, with the step, the row shortfall and the
      // skipped rows of the last edge still to add
      // A shortfall or rows registered at the flush edge belong to the
      // emptied state.
      reg [20:0] skip_count;
      reg [20:0] pending_rows;
      reg skip_up;
      reg skip_down;
      reg lack_charged;
      reg flushed;

      // Charge a word discarded against a closed row's lack to that lack
      // The discard is decided from prefetch_close_lack one edge before the
      // lack reaches the shortfall register, and the lack is at least one
      // pair. Taking the word off the shortfall rather than the count keeps
      // every term of the zero test a count.
      wire [10:0] shortfall = flushed ? 11'd0 : prefetch_shortfall - {10'd0, lack_charged};
      wire [9:0] new_rows = flushed ? 10'd0 : prefetch_skip_rows;

      // Move skipped rows into the count one row a clock
      // A row moves at every edge at which any are due, so a discard made
      // against pending rows never takes the count below zero. The row
      // length is read as the rows move, because ROW_WIDTH changes only while
      // history is off and the copy that turns it off clears them.
      wire rows_due = (pending_rows != 21'd0) | (new_rows != 10'd0);
      wire [20:0] pending_next = pending_rows + {11'd0, new_rows} - {20'd0, rows_due};
      wire [20:0] rows_moved = rows_due ? row_words : 21'd0;

      wire [20:0] skip_stepped = skip_count + {20'd0, skip_up} - {20'd0, skip_down};
      wire [20:0] skip_total = skip_stepped + {10'd0, shortfall} + rows_moved;

      // Serve the pair sampled at t
      // Every term is a count, so the shortfall and the rows from
      // pixel_input enter the zero test by themselves rather than through
      // the sum. The lack of a row that the pair's start beat ends reaches
      // the sum one edge later.
      wire skip_zero = (skip_stepped == 21'd0) & (shortfall == 11'd0) & ~rows_due & ~prefetch_close_lack;
      wire word_available = available != 10'd0;
      wire take = prefetch_request & skip_zero & word_available;
      wire miss = prefetch_request & ~(skip_zero & word_available);
      wire discard = word_available & ~skip_zero;
      wire remove = take | discard;
      wire discard_alone = discard & ~miss;

      // Raise ready while fewer than 512 words are held after the edge
      // The removal selects between two compares made from registers, and
      // the pin's valid enters only the last gate.
      wire [9:0] held_before = held + {9'd0, taken};
      wire [9:0] available_after = available + {9'd0, taken_delay[2]};
      wire below_full = remove ? (held_before < 10'd512) : (held_before < 10'd511);
      wire one_below_full = remove ? (held_before == 10'd512) : (held_before == 10'd511);
      wire ready_next = on_next & (below_full | (one_below_full & ~take_now));


      reg head_valid;
      reg [31:0] head_word;
      reg miss_pulse;
      reg remove_lag;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ready <= 1'b0;
          taken <= 1'b0;
          taken_delay <= 3'd0;
          available <= 10'd0;
          held <= 10'd0;
          skip_count <= 21'd0;
          pending_rows <= 21'd0;
          skip_up <= 1'b0;
          skip_down <= 1'b0;
          lack_charged <= 1'b0;
          head_valid <= 1'b0;
          miss_pulse <= 1'b0;
          remove_lag <= 1'b0;
          flushed <= 1'b0;
        end else if (history_flush) begin
          ready <= on_next;
          taken <= 1'b0;
          taken_delay <= 3'd0;
          available <= 10'd0;
          held <= 10'd0;
          skip_count <= 21'd0;
          pending_rows <= 21'd0;
          skip_up <= 1'b0;
          skip_down <= 1'b0;
          lack_charged <= 1'b0;
          head_valid <= take;
          miss_pulse <= miss;
          remove_lag <= 1'b0;
          flushed <= 1'b1;
        end else begin
          ready <= ready_next;
          taken <= take_now;
          taken_delay <= {taken_delay[1:0], taken};
          available <= remove ? available_after - 10'd1 : available_after;
          held <= remove ? held_before - 10'd1 : held_before;
          skip_count <= skip_total;
          pending_rows <= pending_next;
          skip_up <= miss & ~discard;
          skip_down <= discard_alone & ~prefetch_close_lack;
          lack_charged <= discard_alone & prefetch_close_lack;
          head_valid <= take;
          miss_pulse <= miss;
          remove_lag <= remove;
          flushed <= 1'b0;
        end
      end

      // Register the head word for the filter
      // The head buffer shifts one edge after a word is removed, because the
      // removal is decided late from the pixel pin registers.
      always @(posedge clk) begin
        head_word <= remove_lag ? buffer_entries[63:32] : buffer_entries[31:0];
      end

      assign flush = history_flush;
      assign ram_write_enable = taken;
      assign ram_write_data = taken_data;
      assign buffer_pop = remove_lag;
      assign buffer_lag = remove_lag;

      assign hist_in_ready = ready;
      assign history_valid = head_valid;
      assign history_word = head_word;
      assign underrun = miss_pulse;
      assign overflow = 1'b0;
      assign hist_out_valid = 1'b0;
      assign hist_out_data = 32'd0;

    end else begin : writeback

      // Count the pin's transfer one edge late
      // The DMA's ready goes only into the output registers and the taken
      // flop. Held, visible and the head buffer subtract the transfer one edge
      // later.
      reg word_writing;
      reg word_forcing;
      reg taken;
      reg [9:0] held;
      reg held_at_512;
      reg held_at_513;
      reg [9:0] visible;
      reg [3:0] entered;
      reg [20:0] filler_count;
      reg [10:0] filler_shortfall;
      reg [9:0] filler_rows;
      reg [20:0] pending_rows;
      reg [9:0] row_fillers;
      reg out_valid;
      reg [31:0] out_data;
      reg drop_pulse;

      wire [9:0] held_now = held - {9'd0, taken};
      wire full = taken ? held_at_513 : held_at_512;

      // Move skipped rows into the filler count one row a clock
      // A row passes through row_fillers for one edge on its way, which
      // keeps the row test off the count's adder.
      wire rows_due = (pending_rows != 21'd0) | (filler_rows != 10'd0);
      wire [20:0] pending_next = pending_rows + {11'd0, filler_rows} - {20'd0, rows_due};
      wire filler_due = (filler_count != 21'd0) | (filler_shortfall != 11'd0) | rows_due | (row_fillers != 10'd0);

      // Enter, replace or drop the presented word
      wire presented = word_valid & word_writing;
      wire drop = presented & full;
      wire enter_word = presented & ~full & ~filler_due;
      wire enter_filler = ~presented & ~full & filler_due;
      wire enter = (presented & ~full) | enter_filler;
      wire [31:0] forced_word = {word_forcing ? 8'hFF : word_data[31:24], word_data[23:0]};
      wire [9:0] held_next = held_now + {9'd0, enter};

      wire [20:0] filler_total = filler_count + {10'd0, filler_shortfall} + {11'd0, row_fillers};
      wire [20:0] filler_next = drop ? filler_total + 21'd1 : (enter_filler ? filler_total - 21'd1 : filler_total);

      // Offer after edge u the words that entered at u-4 or earlier
      wire [9:0] visible_now = visible - {9'd0, taken} + {9'd0, entered[3]};
      wire transfer = out_valid & hist_out_ready;

      wire [31:0] head = taken ? buffer_entries[63:32] : buffer_entries[31:0];
      wire [31:0] second = taken ? buffer_entries[95:64] : buffer_entries[63:32];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_writing <= 1'b0;
          word_forcing <= 1'b0;
          taken <= 1'b0;
          held <= 10'd0;
          held_at_512 <= 1'b0;
          held_at_513 <= 1'b0;
          visible <= 10'd0;
          entered <= 4'd0;
          filler_count <= 21'd0;
          filler_shortfall <= 11'd0;
          filler_rows <= 10'd0;
          pending_rows <= 21'd0;
          row_fillers <= 10'd0;
          out_valid <= 1'b0;
          drop_pulse <= 1'b0;
        end else begin
          word_writing <= word_write;
          word_forcing <= word_force;
          taken <= transfer;
          held <= held_next;
          held_at_512 <= held_next == 10'd512;
          held_at_513 <= held_next == 10'd513;
          visible <= visible_now;
          entered <= {entered[2:0], enter};
          filler_count <= history_flush ? 21'd0 : filler_next;
          filler_shortfall <= history_flush ? 11'd0 : writeback_shortfall;
          filler_rows <= history_flush ? 10'd0 : writeback_skip_rows;
          pending_rows <= history_flush ? 21'd0 : pending_next;
          row_fillers <= (history_flush | ~rows_due) ? 10'd0 : row_words[9:0];
          out_valid <= (visible_now > 10'd1) | ((visible_now == 10'd1) & ~transfer);
          drop_pulse <= drop;
        end
      end

      // Register the output at the pin
      always @(posedge clk) begin
        out_data <= transfer ? second : head;
      end

      assign flush = 1'b0;
      assign ram_write_enable = enter;
      assign ram_write_data = enter_word ? forced_word : FILLER_WORD;
      assign buffer_pop = taken;
      assign buffer_lag = taken;

      assign hist_out_valid = out_valid;
      assign hist_out_data = out_data;
      assign overflow = drop_pulse;
      assign hist_in_ready = 1'b0;
      assign history_valid = 1'b0;
      assign history_word = 32'd0;
      assign underrun = 1'b0;

    end
  endgenerate

endmodule
