# Four-state reset check

FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_DESIGN ?= -f rtl/files.f tb/sram_model.v
FOUR_STATE_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FOUR_STATE_SECONDS := 60

.PHONY: four-state

# Build with the kit's functional clock gate model
# The RTL sets no timescale and takes the bench's, which comes first. The run
# is judged by its last line, because vvp exits with 0 after $finish whatever
# the checks found.
four-state:
	@test -d "$(FOUR_STATE_CELLS)" || { echo "four-state: no cell models under $(FOUR_STATE_CELLS) (is PDK_ROOT set?)"; echo "FOUR-STATE FAIL: no cell models"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state: compiling $(FOUR_STATE_DESIGN) with Icarus"
	@iverilog -g2012 -Wall -Wno-timescale \
		-DFUNCTIONAL -DUNIT_DELAY= -s four_state_tb -o $(FOUR_STATE_DIR)/four_state.vvp \
		tests/four_state/four_state_tb.v $(FOUR_STATE_DESIGN) \
		-l $(FOUR_STATE_CELLS)/primitives.v -l $(FOUR_STATE_CELLS)/sky130_fd_sc_hd.v \
		> $(FOUR_STATE_DIR)/build.log 2>&1 || { tail -n 40 $(FOUR_STATE_DIR)/build.log; echo "FOUR-STATE FAIL: compile"; exit 1; }
	@echo "four-state: running"
	@rm -f $(FOUR_STATE_DIR)/status
	@{ timeout $(FOUR_STATE_SECONDS) vvp -n $(FOUR_STATE_DIR)/four_state.vvp 2>&1; echo $$? > $(FOUR_STATE_DIR)/status; } | tee $(FOUR_STATE_DIR)/four_state.log
	@status=$$(cat $(FOUR_STATE_DIR)/status); \
	last=$$(tail -n 1 $(FOUR_STATE_DIR)/four_state.log); \
	if [ "$$status" = 124 ]; then \
		echo "FOUR-STATE FAIL: no result within $(FOUR_STATE_SECONDS) s"; exit 1; \
	elif [ "$$status" != 0 ] || [ "$$last" != "FOUR-STATE PASS" ]; then \
		[ "$${last#FOUR-STATE FAIL}" != "$$last" ] || echo "FOUR-STATE FAIL: simulation ended with status $$status and no verdict"; \
		exit 1; \
	fi
