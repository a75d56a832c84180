# Reference model: testbench cases and the model's own tests
# Run from anywhere: make -f model/model.mk vectors

PYTHON ?= python3
REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CASES := $(REPO)/tests/cases

.PHONY: vectors check-vectors test-model

vectors:
	$(PYTHON) $(REPO)/model/gen_cases.py --out $(CASES)

check-vectors:
	$(PYTHON) $(REPO)/model/gen_cases.py --check $(CASES)

test-model:
	$(PYTHON) $(REPO)/tests/test_model.py
