# Rate of frame bytes accepted with each frame layout streamed back to back, at both
# GHASH_DIGIT_BITS settings of the block (32, the one laid out, and 64)

SHELL := /bin/bash

THROUGHPUT_DIR := build/throughput
THROUGHPUT_DIGITS := 32 64
THROUGHPUT_BINARY = $(THROUGHPUT_DIR)/obj$(1)/layout_throughput
THROUGHPUT_LAYOUTS ?= tests/cases/throughput_layouts.txt
THROUGHPUT_FAULT_LAYOUTS := tests/cases/checks/throughput_layouts_fault.txt
THROUGHPUT_LIMIT_GBPS ?= 5.0
THROUGHPUT_JOBS ?= 2
# Above the smallest frame's measured rate (5.71 Gb/s), so the fault run must fail on it
THROUGHPUT_FAULT_LIMIT_GBPS := 6.0

THROUGHPUT_DESIGN ?= design.json
THROUGHPUT_RTL = $(shell python3 -c 'import json; print(*json.load(open("$(THROUGHPUT_DESIGN)"))["files"])')
THROUGHPUT_BENCH = $(shell python3 -c 'import json; print(*json.load(open("$(THROUGHPUT_DESIGN)"))["bench"]["files"])')

.PHONY: throughput-layouts throughput-layouts-fault $(THROUGHPUT_DIGITS:%=throughput-layouts-%)

$(THROUGHPUT_DIR)/obj%/layout_throughput: scripts/layout_throughput.sv $(THROUGHPUT_BENCH) $(THROUGHPUT_RTL) $(THROUGHPUT_DESIGN)
	@mkdir -p $(THROUGHPUT_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module layout_throughput +define+GHASH_DIGIT_BITS=$* --Mdir $(THROUGHPUT_DIR)/obj$* -o layout_throughput \
	  $(THROUGHPUT_BENCH) $(THROUGHPUT_RTL) scripts/layout_throughput.sv > $(THROUGHPUT_DIR)/build$*.log 2>&1 \
	  || { grep -A3 '%Error' $(THROUGHPUT_DIR)/build$*.log | head -40; exit 1; }

# The cases are written afresh on every run, so a stale case can never be measured. Each
# setting runs on its own copy of the cases, whose logs it keeps.
throughput-layouts: $(THROUGHPUT_DIGITS:%=throughput-layouts-%)

$(THROUGHPUT_DIGITS:%=throughput-layouts-%): throughput-layouts-%: $(THROUGHPUT_DIR)/obj%/layout_throughput
	@rm -rf $(THROUGHPUT_DIR)/layouts$*
	@python3 model/gen_layouts.py $(THROUGHPUT_LAYOUTS) $(THROUGHPUT_DIR)/layouts$*
	@python3 scripts/layout_throughput.py $< $(THROUGHPUT_DIR)/layouts$* --digits $* --jobs $(THROUGHPUT_JOBS) \
	  --limit $(THROUGHPUT_LIMIT_GBPS) > $(THROUGHPUT_DIR)/layouts$*.log; status=$$?; \
	  sed 's/^/[GHASH_DIGIT_BITS $*] /' $(THROUGHPUT_DIR)/layouts$*.log; exit $$status

# A fault run passes only if the check fails, fails on each item named, and passes the layouts
# named last.
throughput_fault = python3 scripts/layout_throughput.py $(call THROUGHPUT_BINARY,32) $(THROUGHPUT_DIR)/fault --digits $(5) \
	--limit $(1) > $(THROUGHPUT_DIR)/$(2).log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(THROUGHPUT_DIR)/$(2).log; \
	if [ $$status -eq 0 ]; then echo "$(2): the bad input passed"; exit 1; fi; \
	for item in $(3); do \
	  grep -q "^FAIL $$item" $(THROUGHPUT_DIR)/$(2).log || { echo "$(2): no failure for $$item"; exit 1; }; \
	done; \
	for item in $(4); do \
	  grep -q "^PASS $$item " $(THROUGHPUT_DIR)/$(2).log || { echo "$(2): $$item did not pass"; exit 1; }; \
	done; \
	echo "$(2): the bad input failed as it must"

# Dropped frames do not count as throughput, a limit above the measured rate fails, and a binary
# of another GHASH_DIGIT_BITS than the one named fails.
throughput-layouts-fault: $(call THROUGHPUT_BINARY,32)
	@rm -rf $(THROUGHPUT_DIR)/fault
	@python3 model/gen_layouts.py $(THROUGHPUT_FAULT_LAYOUTS) $(THROUGHPUT_DIR)/fault
	@$(call throughput_fault,$(THROUGHPUT_LIMIT_GBPS),dropped_fault, \
	  'minimum_damaged .*the bench did not pass' 'keep_alives_damaged .*the bench did not pass',minimum,32)
	@$(call throughput_fault,$(THROUGHPUT_FAULT_LIMIT_GBPS),limit_fault,'minimum .*under 6.00 Gb/s',,32)
	@$(call throughput_fault,$(THROUGHPUT_LIMIT_GBPS),digits_fault,'minimum .*GHASH_DIGIT_BITS .32.. 64 expected',,64)
