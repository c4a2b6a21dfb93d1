# Scan shift check

SCAN_DIR ?= build/scan
SCAN_INPUT ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.odb) $(FLOW_DIR)/3_place.odb)
SCAN_NETLIST = $(if $(filter %.odb,$(SCAN_INPUT)),$(SCAN_DIR)/kangaroo_tnr.v,$(SCAN_INPUT))
SCAN_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SECONDS := 300

.PHONY: scan-check

# Trace the chains, then shift through all of them in Icarus
# Every flop gets a clock-to-output delay of 1 ns (UNIT_DELAY), because in a
# zero-delay netlist the clock reaches flops behind gates and buffers a few
# steps late, and they would take their neighbour's new bit. The run is
# judged by its last line, because vvp exits with 0 after $finish.
scan-check:
	@test -f "$(SCAN_INPUT)" || { echo "scan: $(SCAN_INPUT) is missing"; echo "SCAN FAIL: no database or netlist"; exit 1; }
	@test -d "$(SCAN_CELLS)" || { echo "scan: no cell models under $(SCAN_CELLS) (is PDK_ROOT set?)"; echo "SCAN FAIL: no cell models"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "scan: tracing the chains of $(SCAN_INPUT)"
	@set -o pipefail; SCAN_INPUT=$(SCAN_INPUT) SCAN_DIR=$(SCAN_DIR) FLOW_DIR=$(FLOW_DIR) \
		openroad -no_init -exit -threads 1 scripts/scan_check.tcl 2>&1 | tee $(SCAN_DIR)/trace.log | grep '^scan' \
		&& test -f $(SCAN_DIR)/chains.txt || { tail -n 20 $(SCAN_DIR)/trace.log; echo "SCAN FAIL: the chains could not be traced"; exit 1; }
	@echo "scan: compiling $(SCAN_NETLIST) with Icarus"
	@iverilog -g2012 -Wall -Wno-timescale \
		-DFUNCTIONAL '-DUNIT_DELAY=#1' -s scan_tb -o $(SCAN_DIR)/scan.vvp \
		tests/scan/scan_tb.v $(SCAN_NETLIST) tb/sram_model.v \
		-l $(SCAN_CELLS)/primitives.v -l $(SCAN_CELLS)/sky130_fd_sc_hd.v \
		> $(SCAN_DIR)/build.log 2>&1 || { tail -n 40 $(SCAN_DIR)/build.log; echo "SCAN FAIL: compile"; exit 1; }
	@rm -f $(SCAN_DIR)/status
	@{ timeout $(SCAN_SECONDS) vvp -n $(SCAN_DIR)/scan.vvp +chains=$(SCAN_DIR)/chains.txt 2>&1; echo $$? > $(SCAN_DIR)/status; } | tee $(SCAN_DIR)/scan.log
	@status=$$(cat $(SCAN_DIR)/status); \
	last=$$(tail -n 1 $(SCAN_DIR)/scan.log); \
	if [ "$$status" = 124 ]; then \
		echo "SCAN FAIL: no result within $(SCAN_SECONDS) s"; exit 1; \
	elif [ "$$status" != 0 ] || [ "$$last" != "SCAN PASS" ]; then \
		[ "$${last#SCAN FAIL}" != "$$last" ] || echo "SCAN FAIL: simulation ended with status $$status and no verdict"; \
		exit 1; \
	fi
