# Top-level testbench

BENCH_DIR := build/bench
BENCH_OBJ ?= $(BENCH_DIR)/obj
BENCH_BIN := $(BENCH_OBJ)/Vkangaroo_tnr_tb
BENCH_THREADS := 4
BENCH_PERIOD_NS := 13.333
BENCH_SECONDS := 40
BENCH_CASES ?= tests/cases
BENCH_TESTS ?= workload gaps slots config_frames pix_reset apb_reset underrun writeback_stall \
	history_start random missing_rows history_restart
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

# Listed misses

BENCH_MISSES ?= tests/misses

.PHONY: bench-misses

# Run each listed miss and hold its failure to the pairs that miss.txt names
# A run that passes means that the miss is gone, and a failure anywhere else
# means that the run no longer shows it, so both fail the target.
bench-misses: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/misses
	@listed=0; shown=0; \
	for folder in $(BENCH_MISSES)/*/; do \
		test -d $$folder || continue; \
		test=$$(basename $$folder); \
		listed=$$(( listed + 1 )); \
		if ! read -r group first last < <(grep -v '^//' $$folder/miss.txt 2>/dev/null); then \
			echo "bench-misses $$test: no miss.txt names the failing pairs"; continue; \
		fi; \
		log=$(BENCH_DIR)/misses/$$test.log; \
		$(BENCH_BIN) +cases=$(BENCH_MISSES) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		last_line=$$(grep -v '^- ' $$log | tail -n 1); \
		failure=$$(grep -m 1 '^BENCH FAIL' $$log); \
		failed_group=$$(sed -n 's/^BENCH FAIL \([a-z_]*\): .*/\1/p' <<< "$$failure"); \
		pair=$$(sed -n 's/^BENCH FAIL [a-z_]*: pair \([0-9]*\) .*/\1/p' <<< "$$failure"); \
		if [ $$status -eq 0 ] && [ "$$last_line" = "BENCH PASS" ] && [ -z "$$failure" ]; then \
			echo "bench-misses $$test: PASSES, so the miss is gone; take it off the listed misses"; \
		elif [ "$$failed_group" = "$$group" ] && [ -n "$$pair" ] && [ $$pair -ge $$first ] && [ $$pair -le $$last ]; then \
			shown=$$(( shown + 1 )); \
			echo "bench-misses $$test: miss, fails at $$group pair $$pair (listed $$first to $$last)"; \
			echo "    $$failure"; \
		elif [ -n "$$failure" ]; then \
			echo "bench-misses $$test: fails outside the listed $$group pairs $$first to $$last"; \
			echo "    $$failure"; \
		else \
			echo "bench-misses $$test: ends without a verdict (exit status $$status), see $$log"; \
		fi; \
	done; \
	echo "bench-misses: $$shown of $$listed listed misses fail as listed"; \
	[ $$listed -gt 0 ] || { echo "bench-misses: no listed misses under $(BENCH_MISSES)"; exit 1; }; \
	[ $$shown -eq $$listed ]
