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

.PHONY: all test check-early check-placed

all: place

# Run the test command of the README
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test
