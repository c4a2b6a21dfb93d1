# Reference model and test case generator

MODEL_BUILD := build/model
MODEL_WINDOW ?= 7
MODEL_CXX := g++ -O2 -std=c++17 -Wall -Wextra
MODEL_LIBRARY := model/processing.cpp model/registers.cpp model/block_model.cpp \
	model/apb_plan.cpp model/stimulus.cpp model/scenarios.cpp
MODEL_HEADERS := $(wildcard model/*.h)

.PHONY: cases

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/check_processing: model/check_processing.cpp model/processing.cpp \
		model/processing.h | $(MODEL_BUILD)
	$(MODEL_CXX) -o $@ model/check_processing.cpp model/processing.cpp

$(MODEL_BUILD)/generate_cases: model/generate_cases.cpp $(MODEL_LIBRARY) $(MODEL_HEADERS) \
		| $(MODEL_BUILD)
	$(MODEL_CXX) -o $@ model/generate_cases.cpp $(MODEL_LIBRARY)

# Check the arithmetic first, so that a failed check stops the generation
cases: $(MODEL_BUILD)/check_processing $(MODEL_BUILD)/generate_cases
	$(MODEL_BUILD)/check_processing
	$(MODEL_BUILD)/generate_cases --window $(MODEL_WINDOW) --out tests/cases

# Regenerate into the build folder and compare with the committed cases
.PHONY: cases-check
cases-check: $(MODEL_BUILD)/check_processing $(MODEL_BUILD)/generate_cases
	$(MODEL_BUILD)/check_processing
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_BUILD)/generate_cases --window $(MODEL_WINDOW) --out $(MODEL_BUILD)/cases
	diff -r -q tests/cases $(MODEL_BUILD)/cases
	@echo "cases-check: committed cases match the model"
