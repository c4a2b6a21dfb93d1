# Formal proofs

FORMAL_BUILD ?= build/formal

.PHONY: prove-loop prove-fifo prove-gate prove-reorder

# Prove the restructured motion loop equal to the chained one
prove-loop: rtl/motion_loop.v rtl/reference/motion_loop_chained.v formal/prove_loop.tcl
	mkdir -p $(FORMAL_BUILD)
	FORMAL_BUILD=$(FORMAL_BUILD) yosys -q -l $(FORMAL_BUILD)/prove_loop.log -c formal/prove_loop.tcl

# Prove that a prefetch FIFO never holds more than 512 words
# FIFO_BOUND=511 must fail, which shows that the proof can.
FIFO_BOUND ?= 512
prove-fifo: rtl/history_fifo.v rtl/word_buffer.v rtl/sram_512x32.v formal/fifo_bound_check.sv formal/prove_fifo_bound.tcl
	mkdir -p $(FORMAL_BUILD)
	FORMAL_BUILD=$(FORMAL_BUILD) FIFO_BOUND=$(FIFO_BOUND) yosys -q -l $(FORMAL_BUILD)/prove_fifo.log -c formal/prove_fifo_bound.tcl

# Prove that the short filter's gate enable term valid[10] stuck at 1 changes
# no output of the merge or of the short write-back FIFO
# GATE_STUCK=0 and GATE_FREE=always must each fail, which shows that the proof can.
GATE_STUCK ?= 1
GATE_FREE ?= idle
prove-gate: rtl/temporal_filter.v rtl/clock_gate.v rtl/window_sad.v rtl/noise_model.v rtl/motion_loop.v \
		rtl/delay_line.v rtl/hdr_merge.v rtl/history_fifo.v rtl/word_buffer.v rtl/sram_512x32.v \
		formal/gate_cell_enable.v formal/gate_filter_check.sv formal/gate_merge_check.sv \
		formal/gate_fifo_check.sv formal/prove_gate.tcl
	mkdir -p $(FORMAL_BUILD)
	FORMAL_BUILD=$(FORMAL_BUILD) GATE_STUCK=$(GATE_STUCK) GATE_FREE=$(GATE_FREE) yosys -q -l $(FORMAL_BUILD)/prove_gate.log -c formal/prove_gate.tcl

# Show that row_reorder without the reset of current_is_b gets no long pair
# wrong that the interface specifies, within 16 clocks from reset
# REORDER_FAULT=priority, the current buffer reading first in every clock as
# in release 1.2, must fail, which shows that the search can find one.
REORDER_FAULT ?=
prove-reorder: rtl/row_reorder.v rtl/pixel_input.v rtl/word_buffer.v rtl/sram_512x32.v rtl/clock_gate.v \
		formal/gate_cell_enable.v formal/reorder_swap_check.sv formal/prove_reorder.tcl
	mkdir -p $(FORMAL_BUILD)
	FORMAL_BUILD=$(FORMAL_BUILD) REORDER_FAULT=$(REORDER_FAULT) yosys -q -l $(FORMAL_BUILD)/prove_reorder.log -c formal/prove_reorder.tcl
