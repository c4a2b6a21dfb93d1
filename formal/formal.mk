# Formal proofs

FORMAL_BUILD ?= build/formal

.PHONY: prove-loop

# Prove the restructured motion loop equal to the chained one
prove-loop: rtl/motion_loop.v rtl/reference/motion_loop_chained.v formal/prove_loop.tcl
	mkdir -p $(FORMAL_BUILD)
	FORMAL_BUILD=$(FORMAL_BUILD) yosys -q -l $(FORMAL_BUILD)/prove_loop.log -c formal/prove_loop.tcl
