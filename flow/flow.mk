# Physical flow of lassen_psr, included by the top Makefile and run from the project root

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

FLOW_BUILD ?= build/lassen_psr
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/lassen_psr/base
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/lassen_psr/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_CHECKS := $(FLOW_BUILD)/checks

# RTL from design.json, unless VERILOG_FILES is given
FLOW_RTL = $(or $(VERILOG_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, and every flop must have one.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(FLOW_RTL)" DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_OPENROAD = openroad -no_splash -exit -threads $(NUM_CORES)

FLOW_SDC := constraints/flow.sdc constraints/func.sdc constraints/shift.sdc constraints/common.tcl

# Stage inputs
# A stage reruns when the content of its inputs changes. A checkout laid out
# anew gets new file dates, so dates alone would rerun everything. config.mk
# is arranged by stage, and a stage reads it only up to the next stage's heading.
FLOW_TOOLS = $(shell openroad -version 2>&1) $(shell yosys -V 2>&1)
FLOW_FLOORPLAN_INPUTS = flow/keep.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/supplies.tcl flow/scan_swap.tcl
FLOW_PLACE_INPUTS = flow/pins.tcl flow/supplies.tcl flow/scan_stitch.tcl flow/lockup_place.tcl flow/skew_schedule.txt
FLOW_CTS_INPUTS = flow/cts.tcl flow/skew.tcl flow/clock_sinks.tcl flow/skew_schedule.txt flow/post_cts.tcl flow/supplies.tcl flow/test_nets.tcl
FLOW_GRT_INPUTS = flow/grt_slew.tcl flow/supplies.tcl
FLOW_FINAL_INPUTS = flow/layer_rc.tcl

# Each make writes its own temporary file, so that two makes in one build
# folder never read each other's half-written stamp as a change.
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@new=$@.new.$$$$; \
	{ echo '$(FLOW_TOOLS) $(FLOW_DONT_USE)'; awk '/^# $(2)$$/ {exit} {print}' flow/config.mk | sha256sum; sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

$(FLOW_STAMPS)/yosys.sum: flow-force
	$(call flow_stamp,$(FLOW_RTL),Timing repair)

$(FLOW_STAMPS)/sdc.sum: flow-force
	$(call flow_stamp,$(FLOW_SDC),Corners)

$(FLOW_STAMPS)/floorplan.sum: flow-force
	$(call flow_stamp,$(FLOW_FLOORPLAN_INPUTS),Placement)

$(FLOW_STAMPS)/place.sum: flow-force
	$(call flow_stamp,$(FLOW_PLACE_INPUTS),Clock tree)

# Stages
# Constraints reach the database in 1_synth, so a change of them alone does
# not run Yosys again.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/yosys.sum
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/sdc.sum
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sum
	$(FLOW_ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sum
	$(FLOW_ORFS) do-place

# The tree stage also reads the constraints again and repairs timing, the
# global-route stage repairs slew with a margin (flow/grt_slew.tcl), and the
# final stage writes the SPEF.
$(FLOW_STAMPS)/cts.sum: flow-force
	$(call flow_stamp,$(FLOW_CTS_INPUTS) $(FLOW_SDC),Routing)

$(FLOW_STAMPS)/grt.sum: flow-force
	$(call flow_stamp,$(FLOW_GRT_INPUTS),Final report)

$(FLOW_STAMPS)/final.sum: flow-force
	$(call flow_stamp,$(FLOW_FINAL_INPUTS),no heading)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sum
	$(FLOW_ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sum
	$(FLOW_ORFS) do-grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed database (flow/eco.tcl): repair against extracted
# parasitics under the flow's constraints, then route what changed. The final
# stage starts from its result.
$(FLOW_STAMPS)/eco.sum: flow-force
	$(call flow_stamp,flow/eco.tcl flow/eco_extract.tcl flow/eco_skew.tcl flow/eco_sizing.tcl flow/vt_recovery.tcl flow/skew_schedule.txt $(FLOW_SDC),no heading)

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/eco.sum
	rm -f $@
	$(FLOW_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $@ || { echo "flow: the ECO wrote no database (see $(FLOW_LOGS)/5_4_eco.log)"; exit 1; }

# The flow's fill step only copies 5_route.odb on this platform, so the
# ECO's database takes its place.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_STAMPS)/final.sum
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_final.sdc
	$(FLOW_ORFS) do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_ORFS) do-gds

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco flow-final flow-force
flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(FLOW_RESULTS)/3_place.odb
flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-eco: $(FLOW_RESULTS)/5_4_eco.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FLOW_RESULTS)/6_final.gds
flow-force:

# Whole sign-off from a clean checkout: the flow to GDS, the sign-off command,
# then the project's own checks
.PHONY: flow-signoff
SIGNOFF_CORES ?= $(NUM_CORES)
FLOW_SIGNOFF := $(FLOW_BUILD)/signoff
flow-signoff: flow-final
	signoff run signoff/lassen_psr.toml -D flow=$(FLOW_BUILD) -j $(SIGNOFF_CORES) --out $(FLOW_SIGNOFF) --record
	$(MAKE) -f scripts/checks.mk check-targets CHECK_RESULTS=$(FLOW_RESULTS) CHECKS_DIR=$(FLOW_CHECKS) \
		SIGNOFF_PARASITICS=$(abspath $(FLOW_SIGNOFF))/parasitics
	$(MAKE) equiv-cones

# Stand-in for a tool row of equiv
# While signoff/pending excuses equiv's registers, our own proof takes the registers that
# sign-off's points list names. Every line of that list must be an undecided bit of the
# register that the row names, and the proof must fail on each of its fault cases.
FLOW_EQUIV_POINTS := $(FLOW_SIGNOFF)/equiv/points.txt
FLOW_EQUIV_DIR := $(FLOW_BUILD)/equiv_cones
FLOW_EQUIV_ROW := lassen_psr:equiv:registers

.PHONY: equiv-cones
equiv-cones:
	@if ! grep -q '^$(FLOW_EQUIV_ROW) ' signoff/pending; then \
		echo "equiv-cones: N/A, signoff/pending has no row $(FLOW_EQUIV_ROW)"; exit 0; fi; \
	kind=$$(sed -n 's/^$(FLOW_EQUIV_ROW) .* bits of \([^ ]*\) undecided.*/\1/p' signoff/pending); \
	[ -n "$$kind" ] || { echo "equiv-cones: FAIL the row $(FLOW_EQUIV_ROW) names no register"; exit 1; }; \
	test -f $(FLOW_EQUIV_POINTS) || { echo "equiv-cones: FAIL no $(FLOW_EQUIV_POINTS)"; exit 1; }; \
	python3 scripts/equiv_cones.py --gold $(FLOW_RESULTS)/1_2_yosys.v --gate $(FLOW_RESULTS)/6_final.v \
		--registers $(FLOW_EQUIV_POINTS) --kind $$kind --work $(FLOW_EQUIV_DIR) --libs $(VIEWS_LIBS_ss) && \
	tests/cases/checks/equiv_cones_fault.sh $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/6_final.v \
		$(FLOW_EQUIV_POINTS) $$kind $(FLOW_EQUIV_DIR)/fault $(VIEWS_LIBS_ss)

# Checks of the placed design
FLOW_PLACED := $(FLOW_RESULTS)/3_place.odb
FLOW_FLOORPLAN_CHECK = CHECK_ODB=$(FLOW_PLACED) CHECK_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
	CHECK_CONFIG=flow/config.mk $(FLOW_OPENROAD) scripts/check_floorplan.tcl

.PHONY: flow-gate check-floorplan check-floorplan-fault flow-early flow-picture flow-report ci-place

# Constraints of both modes, macro legality and supply connections
flow-gate: $(FLOW_PLACED)
	$(FLOW_ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_func CHECK_MODE=func CHECK_ODB=$(FLOW_PLACED)
	$(FLOW_ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_shift CHECK_MODE=shift CHECK_ODB=$(FLOW_PLACED)
	$(FLOW_ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_layout CHECK_MODE=layout CHECK_ODB=$(FLOW_PLACED)

check-floorplan: $(FLOW_PLACED)
	@mkdir -p $(FLOW_CHECKS)
	$(FLOW_FLOORPLAN_CHECK) > $(FLOW_CHECKS)/check_floorplan.log 2>&1; status=$$?; cat $(FLOW_CHECKS)/check_floorplan.log; exit $$status

# The same check on a damaged copy must fail on each damage
check-floorplan-fault: $(FLOW_PLACED)
	@mkdir -p $(FLOW_CHECKS)
	CHECK_FAULT=tests/cases/floorplan_fault.tcl $(FLOW_FLOORPLAN_CHECK) > $(FLOW_CHECKS)/check_floorplan_fault.log 2>&1; \
	status=$$?; grep -E '^(FAIL|check_floorplan)' $(FLOW_CHECKS)/check_floorplan_fault.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-fault: the damaged floorplan passed"; exit 1; fi; \
	for item in 'orientation .*hash_way1' 'edge .*key_window' 'pins:' 'chains:'; do \
		grep -q "^FAIL $$item" $(FLOW_CHECKS)/check_floorplan_fault.log || { echo "check-floorplan-fault: no failure for $$item"; exit 1; }; \
	done; \
	echo "check-floorplan-fault: the damaged floorplan failed as it must"

flow-early: $(FLOW_PLACED)
	signoff run signoff/lassen_psr.toml --early $(FLOW_PLACED) --out $(FLOW_BUILD)/signoff_early

flow-picture: $(FLOW_PLACED)
	@mkdir -p $(FLOW_CHECKS)
	$(FLOW_ORFS) run RUN_SCRIPT=flow/picture.tcl RUN_LOG_NAME_STEM=picture PICTURE_ODB=$(FLOW_PLACED) PICTURE_PNG=$(FLOW_CHECKS)/place.png

# Size, threshold voltage shares and slack per clock
flow-report: $(FLOW_PLACED)
	$(FLOW_ORFS) run RUN_SCRIPT=flow/report.tcl RUN_LOG_NAME_STEM=report REPORT_ODB=$(FLOW_PLACED)

# The full flow through placement and every check on it (CI runs the same
# checks on its own globally placed database, scripts/ci.mk)
ci-place: flow-gate check-floorplan check-floorplan-fault flow-early flow-picture
