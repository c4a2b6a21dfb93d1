# Top-level testbench

BENCH_DIR := build/bench
BENCH_OBJ ?= $(BENCH_DIR)/obj
BENCH_BIN := $(BENCH_OBJ)/Vkangaroo_tnr_tb
BENCH_THREADS := 4
BENCH_PERIOD_NS := 13.333
BENCH_SECONDS := 40
BENCH_CASES ?= tests/cases
BENCH_TESTS ?= workload gaps slots config_frames pix_reset apb_reset underrun writeback_stall \
	history_start random missing_rows history_restart read_ahead_late zero_words_lost \
	read_ahead_sweep owed_end_beat owed_start_beat owed_skipped_rows owed_frame_start skip_burst \
	owed_one_row_start owed_one_frame_start owed_one_repeated_row
BENCH_DESIGN ?= -f rtl/files.f tb/sram_model.v
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_SOURCES := tb/kangaroo_tnr_tb.sv $(wildcard rtl/*.v rtl/files.f tb/sram_model.v)

.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

# Build the bench with the kit's functional clock gate model
$(BENCH_BIN): $(BENCH_SOURCES)
	@test -d "$(BENCH_CELLS)" || { echo "bench: no cell models under $(BENCH_CELLS) (is PDK_ROOT set?)"; exit 1; }
	mkdir -p $(BENCH_OBJ)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top-module kangaroo_tnr_tb -Mdir $(BENCH_OBJ) -o Vkangaroo_tnr_tb \
		+define+FUNCTIONAL +define+UNIT_DELAY= \
		tb/kangaroo_tnr_tb.sv $(BENCH_DESIGN) \
		-v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# Run every test and judge it by its last line, leaving out the report
# lines that Verilator prints after $finish (they begin with "- ")
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; total=0; \
	for test in $(BENCH_TESTS); do \
		log=$(BENCH_DIR)/logs/$$test.log; \
		start=$$(date +%s%N); \
		$(BENCH_BIN) +cases=$(BENCH_CASES) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		total=$$(( total + milliseconds )); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$(( passed + 1 )); result=pass; \
		else \
			failed=$$(( failed + 1 )); result=FAIL; \
		fi; \
		printf 'bench %-14s %s %4d.%03d s\n' $$test $$result $$(( milliseconds / 1000 )) $$(( milliseconds % 1000 )); \
		grep -h '^FIGURE\|BENCH FAIL' $$log | sed 's/^/    /'; \
	done; \
	printf 'bench total %d.%03d s (limit $(BENCH_SECONDS) s)\n' $$(( total / 1000 )) $$(( total % 1000 )); \
	echo "bench: $$passed passed, $$failed failed"; \
	if [ $$total -ge $$(( $(BENCH_SECONDS) * 1000 )) ]; then \
		echo "bench: the runs took longer than $(BENCH_SECONDS) s together"; exit 1; \
	fi; \
	[ $$failed -eq 0 ]
