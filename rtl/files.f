rtl/sync_2ff.v
rtl/reset_sync.v
rtl/clock_gate.v
rtl/sram_512x32.v
rtl/delay_line.v
rtl/word_buffer.v
rtl/window_sad.v
rtl/noise_model.v
rtl/motion_loop.v
rtl/temporal_filter.v
rtl/hdr_merge.v
rtl/pixel_input.v
rtl/row_reorder.v
rtl/history_fifo.v
rtl/apb_registers.v
rtl/config_sync.v
rtl/status_sync.v
rtl/kangaroo_tnr.v
