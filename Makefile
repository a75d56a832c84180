# lassen_psr: RTL to GDS and sign-off
# `make test` is what CI runs; `make` or `make signoff` rebuilds everything and runs the whole sign-off.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/lassen_psr.toml

.PHONY: all help test test-model check-vectors vectors bench bench-% x-check model \
        signoff-function signoff check-targets

# The flow to GDS, its sign-off and the project's checks
all: signoff

help:
	@echo "make test              what CI runs (model, vectors, layout throughput, sign-off of lock/design/bench, flow to placement, early sign-off)"
	@echo "make bench             every testbench run under Verilator (build/bench)"
	@echo "make model             the Murphi models (outside CI; installs rumur)"
	@echo "make flow-place        synthesis, floorplan and placement (build/lassen_psr)"
	@echo "make signoff           the whole flow to GDS, the whole sign-off and the project's own checks"
	@echo "make check-targets     the project's own checks of the targets that sign-off does not measure"
	@echo "make throughput-layouts  the rate of each frame layout streamed back to back at both GHASH digit widths"
	@echo "make throughput-layouts-fault  that check on its bad inputs"
	@echo "make views             hand-off views into build/views, each read back (VIEWS_RESULTS=... for a finished run)"

include flow/flow.mk
include scripts/views.mk
include scripts/ci.mk
include scripts/throughput.mk

# reference model and test cases
test-model:
	$(PYTHON) tests/test_model.py

vectors:
	$(MAKE) -f model/model.mk vectors

check-vectors:
	$(MAKE) -f model/model.mk check-vectors

# testbench
bench:
	$(MAKE) -f tb/bench.mk

bench-%:
	$(MAKE) -f tb/bench.mk run-$*

x-check:
	bash tb/x_check.sh

# protocol models
model:
	$(MAKE) -f model/murphi/murphi.mk model

# sign-off
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function


test:
	bash scripts/run_tests.sh

signoff: flow-signoff

check-targets:
	$(MAKE) -f scripts/checks.mk check-targets
