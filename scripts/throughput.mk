# Rate of frame bytes accepted with each frame layout streamed back to back, outside CI

SHELL := /bin/bash

THROUGHPUT_DIR := build/throughput
THROUGHPUT_BINARY := $(THROUGHPUT_DIR)/obj/layout_throughput
THROUGHPUT_LAYOUTS ?= tests/cases/throughput_layouts.txt
THROUGHPUT_LIMIT_GBPS ?= 5.0

THROUGHPUT_DESIGN ?= design.json
THROUGHPUT_RTL = $(shell python3 -c 'import json; print(*json.load(open("$(THROUGHPUT_DESIGN)"))["files"])')
THROUGHPUT_BENCH = $(shell python3 -c 'import json; print(*json.load(open("$(THROUGHPUT_DESIGN)"))["bench"]["files"])')

.PHONY: throughput-layouts

$(THROUGHPUT_BINARY): scripts/layout_throughput.sv $(THROUGHPUT_BENCH) $(THROUGHPUT_RTL) $(THROUGHPUT_DESIGN)
	@mkdir -p $(THROUGHPUT_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module layout_throughput --Mdir $(THROUGHPUT_DIR)/obj -o layout_throughput \
	  $(THROUGHPUT_BENCH) $(THROUGHPUT_RTL) scripts/layout_throughput.sv > $(THROUGHPUT_DIR)/build.log 2>&1 \
	  || { grep -A3 '%Error' $(THROUGHPUT_DIR)/build.log | head -40; exit 1; }

# The cases are written afresh on every run, so a stale case can never be measured.
throughput-layouts: $(THROUGHPUT_BINARY)
	@rm -rf $(THROUGHPUT_DIR)/layouts
	@python3 model/gen_layouts.py $(THROUGHPUT_LAYOUTS) $(THROUGHPUT_DIR)/layouts
	@python3 scripts/layout_throughput.py $(THROUGHPUT_BINARY) $(THROUGHPUT_DIR)/layouts \
	  --limit $(THROUGHPUT_LIMIT_GBPS) | tee $(THROUGHPUT_DIR)/layouts.log; exit $${PIPESTATUS[0]}
