# Verilator build and runs of the top-level testbench (make -f tb/bench.mk [run-<test>])
# A copy of the project built from the root sets DESIGN, BENCH_DIR and CASES to its own.

DESIGN ?= design.json
BENCH_DIR ?= build/bench
CASES ?= tests/cases
BINARY := $(BENCH_DIR)/obj/lassen_psr_tb
PERIOD_NS := 1.0

# The first twelve are the runs that sign-off executes. Sign-off takes at most twelve runs, so
# each of the other cases is played after one of them (+then), as in design.json, and also
# runs alone here.
TESTS := workload idle errors replay timeout hold multi reset_sw reset_core reset_ahb reset_all hash \
         v1_commit_bound v1_commit_bound_256 v1_line_rate v2_error_queue event_mask reset_mask \
         cut_skipped_field length_after_signature reset_sw_after_tag v7_layouts switch_pauses

# The random start of reset_all also randomizes the design's own state.
PLUSARGS_idle := +then=v7_layouts
PLUSARGS_errors := +then=event_mask
PLUSARGS_replay := +then=v1_line_rate
PLUSARGS_timeout := +then=switch_pauses
PLUSARGS_hold := +then=v2_error_queue
PLUSARGS_multi := +then=v1_commit_bound
PLUSARGS_reset_sw := +then=reset_sw_after_tag
PLUSARGS_reset_core := +then=v1_commit_bound_256
PLUSARGS_reset_ahb := +then=reset_mask
PLUSARGS_reset_all := +verilator+rand+reset+2 +verilator+seed+7 +then=length_after_signature
PLUSARGS_hash := +then=cut_skipped_field

# File lists as signoff reads them
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN)"))["files"])')
BENCH_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN)"))["bench"]["files"])')

# The commit-bound monitor reads message_control's own registers, so only RTL builds have it.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
                   --top-module lassen_psr_tb +define+COMMIT_BOUND_MONITOR

.PHONY: all build clean

all: $(addprefix run-,$(TESTS))
	@cat $(addprefix $(BENCH_DIR)/,$(addsuffix .result,$(TESTS)))
	@! grep -L '^PASS' $(addprefix $(BENCH_DIR)/,$(addsuffix .result,$(TESTS))) | grep -q .

build: $(BINARY)

$(BINARY): $(BENCH_FILES) $(RTL_FILES) $(DESIGN)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj -o lassen_psr_tb \
	  $(BENCH_FILES) $(RTL_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -A3 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

# A run passes only if it exits cleanly, its last line ahead of the simulator's own trailer
# is BENCH PASS, and no BENCH FAIL appears anywhere.
run-%: $(BINARY)
	@start=$$(date +%s.%N); \
	$(BINARY) +test=$* $(PLUSARGS_$*) +cases=$(CASES) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1); \
	result=FAIL; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log; then \
	  result=PASS; \
	fi; \
	awk -v name=$* -v result=$$result -v start=$$start -v end=$$end \
	  'BEGIN { printf "%s %-12s %6.2f s\n", result, name, end - start }' | tee $(BENCH_DIR)/$*.result; \
	grep -E '^(FIGURE|BENCH FAIL|SUMMARY reads)' $(BENCH_DIR)/$*.log | head -n 12

clean:
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/*.log $(BENCH_DIR)/*.result
