# Kangaroo-TNR

SHELL := /bin/bash
.DEFAULT_GOAL := all

CONFIG := signoff/kangaroo_tnr.toml

include model/model.mk
include tb/bench.mk
include formal/formal.mk
include flow/flow.mk
include tests/four_state/four_state.mk
include scripts/scan_check.mk
include eco/eco.mk

.PHONY: all test check-early check-placed derate-check

all: place

# Run the test command of the README
# signoff takes every core unless TEST_CORES caps it, as CI does to share the
# machine with the flow.
TEST_CORES ?=
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test$(if $(TEST_CORES), -j $(TEST_CORES))

# Hold the SRAM derates to the kit's corner ratios
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
derate-check:
	python3 scripts/kit_delay_ratio.py $(KIT_LIB)tt_025C_1v80.lib $(KIT_LIB)ss_100C_1v60.lib $(KIT_LIB)ff_n40C_1v95.lib constraints/kangaroo_tnr.sdc
