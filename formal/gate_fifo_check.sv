// Write-back FIFO idle input check

module gate_fifo_check #(
  parameter FREE_ALWAYS = 0
) (
  input clk,
  input rst_n,
  input [7:0] cfg_width,
  input history_on,
  input history_write_only,
  input history_flush,
  input frame_start_sampled,
  input word_valid,
  input [31:0] word_data,
  input [31:0] idle_word_data,
  input word_write,
  input word_force,
  input [10:0] writeback_shortfall,
  input [9:0] writeback_skip_rows,
  input hist_out_ready,
  input [31:0] ram_read_data,
  output mismatch
);

  // Give the mutant copy any word while word_valid is low
  // The mutant copy stands for the FIFO behind the mutant filter.
  // FREE_ALWAYS = 1 frees it in every cycle, which must fail.
  wire free = FREE_ALWAYS ? 1'b1 : ~word_valid;
  wire [31:0] mutant_word_data = free ? idle_word_data : word_data;

  wire original_overflow;
  wire original_out_valid;
  wire [31:0] original_out_data;
  wire mutant_overflow;
  wire mutant_out_valid;
  wire [31:0] mutant_out_data;

  // Prefetch outputs, unused here
  wire [1:0] in_ready;
  wire [1:0] history_valid;
  wire [63:0] history_word;
  wire [1:0] underrun;

  history_fifo #(
    .PREFETCH(0)
  ) original (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_width(cfg_width),
    .history_on(history_on),
    .history_write_only(history_write_only),
    .history_flush(history_flush),
    .frame_start_sampled(frame_start_sampled),
    .hist_in_valid(1'b0),
    .hist_in_data(32'd0),
    .hist_in_ready(in_ready[0]),
    .prefetch_request(1'b0),
    .prefetch_shortfall(11'd0),
    .prefetch_skip_rows(10'd0),
    .history_valid(history_valid[0]),
    .history_word(history_word[31:0]),
    .underrun(underrun[0]),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_write(word_write),
    .word_force(word_force),
    .writeback_shortfall(writeback_shortfall),
    .writeback_skip_rows(writeback_skip_rows),
    .overflow(original_overflow),
    .hist_out_valid(original_out_valid),
    .hist_out_data(original_out_data),
    .hist_out_ready(hist_out_ready)
  );

  history_fifo #(
    .PREFETCH(0)
  ) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_width(cfg_width),
    .history_on(history_on),
    .history_write_only(history_write_only),
    .history_flush(history_flush),
    .frame_start_sampled(frame_start_sampled),
    .hist_in_valid(1'b0),
    .hist_in_data(32'd0),
    .hist_in_ready(in_ready[1]),
    .prefetch_request(1'b0),
    .prefetch_shortfall(11'd0),
    .prefetch_skip_rows(10'd0),
    .history_valid(history_valid[1]),
    .history_word(history_word[63:32]),
    .underrun(underrun[1]),
    .word_valid(word_valid),
    .word_data(mutant_word_data),
    .word_write(word_write),
    .word_force(word_force),
    .writeback_shortfall(writeback_shortfall),
    .writeback_skip_rows(writeback_skip_rows),
    .overflow(mutant_overflow),
    .hist_out_valid(mutant_out_valid),
    .hist_out_data(mutant_out_data),
    .hist_out_ready(hist_out_ready)
  );

  // Compare the ports and the pins of the SRAM in every cycle
  // Both SRAMs return ram_read_data, which is sound while their pins agree.
  wire port_mismatch = (original.u_ram.write_enable != mutant.u_ram.write_enable)
      | (original.u_ram.write_address != mutant.u_ram.write_address)
      | (original.u_ram.write_data != mutant.u_ram.write_data)
      | (original.u_ram.read_enable != mutant.u_ram.read_enable)
      | (original.u_ram.read_address != mutant.u_ram.read_address)
      | (original_overflow != mutant_overflow)
      | (original_out_valid != mutant_out_valid)
      | (original_out_data != mutant_out_data);

  // Hold every state register equal
  wire state_mismatch = (original.write_pointer != mutant.write_pointer)
      | (original.read_pointer != mutant.read_pointer)
      | (original.unread != mutant.unread)
      | (original.credit != mutant.credit)
      | (original.read_latched != mutant.read_latched)
      | (original.read_captured != mutant.read_captured)
      | (original.capture_data != mutant.capture_data)
      | (original.u_buffer.count != mutant.u_buffer.count)
      | (original.u_buffer.entries != mutant.u_buffer.entries)
      | (original.writeback.word_writing != mutant.writeback.word_writing)
      | (original.writeback.word_forcing != mutant.writeback.word_forcing)
      | (original.writeback.taken != mutant.writeback.taken)
      | (original.writeback.held != mutant.writeback.held)
      | (original.writeback.held_at_512 != mutant.writeback.held_at_512)
      | (original.writeback.held_at_513 != mutant.writeback.held_at_513)
      | (original.writeback.visible != mutant.writeback.visible)
      | (original.writeback.entered != mutant.writeback.entered)
      | (original.writeback.filler_count != mutant.writeback.filler_count)
      | (original.writeback.filler_shortfall != mutant.writeback.filler_shortfall)
      | (original.writeback.filler_rows != mutant.writeback.filler_rows)
      | (original.writeback.pending_rows != mutant.writeback.pending_rows)
      | (original.writeback.row_fillers != mutant.writeback.row_fillers)
      | (original.writeback.drop_pulse != mutant.writeback.drop_pulse);

  assign mismatch = port_mismatch | state_mismatch;

endmodule

// SRAM macro that returns the shared read data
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

  assign dout0 = 32'd0;
  assign dout1 = gate_fifo_check.ram_read_data;

endmodule
