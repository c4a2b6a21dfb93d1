# Formal proofs

FORMAL_BUILD ?= build/formal

.PHONY: prove-loop prove-fifo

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
