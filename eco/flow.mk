# Change 1, the error event mask, as an ECO on release 1.1's database (included after flow/flow.mk)

ECO_BUILD := build/eco1/flow
ECO_SYNTH := build/eco1/synth
ECO_RESULTS := $(ECO_BUILD)/results/asap7/lassen_psr/base
ECO_SIGNOFF := build/eco1/signoff
ECO_CHECKS := build/eco1/checks
ECO_VIEWS := build/eco1/views
ECO_STAMPS := build/eco1/stamps
ECO_CONFIG := signoff/lassen_psr_eco1.toml

ECO_SYNTH_NETLIST := $(ECO_SYNTH)/results/asap7/lassen_psr/base/1_2_yosys.v

# Release 1.1's final database, built by the main flow's rules. A trial names
# a finished run instead (ECO_START=build/run12/results/.../6_final.odb),
# which make then takes as it stands.
ECO_START ?= $(FLOW_RESULTS)/6_final.odb
ECO_START_SDC ?= $(ECO_START:.odb=.sdc)

ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(ECO_RTL)" DONT_USE_CELLS="$(FLOW_DONT_USE)"

# ECO settings
# The reroute bound is the nets_rerouted goal of the ECO's sign-off, so that
# the ECO stops where the sign-off would fail.
ECO_REROUTE_BOUND ?= 600
ECO_HOLD_MARGIN ?= 15
ECO_SETUP_MARGIN ?= 50
ECO_SETTINGS = ECO_REROUTE_BOUND=$(ECO_REROUTE_BOUND) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

# Stage inputs
# As in the main flow, a stamp changes only with the content of its inputs.
# The start database is hashed whole (about 170 MB, a second), so a rebuild
# of release 1.1 that writes the same bytes does not run the ECO again.
define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	@new=$@.new.$$$$; \
	{ echo '$(FLOW_TOOLS) $(FLOW_DONT_USE) $(3)'; awk '/^# $(2)$$/ {exit} {print}' flow/config.mk | sha256sum; sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "eco: inputs of $(notdir $(basename $@)) changed"; fi
endef

$(ECO_STAMPS)/synth.sum: eco-src flow-force
	$(call eco_stamp,$(ECO_RTL),Timing repair)

$(ECO_STAMPS)/eco.sum: $(ECO_START) $(ECO_SYNTH_NETLIST) flow-force
	$(call eco_stamp,eco/event_mask.tcl eco/rtl.patch $(ECO_START) $(ECO_START_SDC) $(ECO_SYNTH_NETLIST),no heading,$(ECO_SETTINGS))

$(ECO_STAMPS)/final.sum: flow-force
	$(call eco_stamp,$(FLOW_FINAL_INPUTS),no heading)

# Synthesis of the patched RTL, the same as the main flow's
$(ECO_SYNTH_NETLIST): $(ECO_STAMPS)/synth.sum
	$(ECO_ORFS) WORK_HOME=$(ECO_SYNTH) do-yosys-canonicalize do-yosys

# The ECO on release 1.1's database, then the main flow's final stage and GDS
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/eco.sum
	rm -f $@ $(ECO_RESULTS)/6_1_fill.sdc
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START) $(ECO_RESULTS)/6_eco_start.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_eco_start.sdc
	ECO_START_ODB=$(ECO_START) ECO_START_SDC=$(ECO_START_SDC) ECO_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) $(ECO_SETTINGS) \
		$(ECO_ORFS) WORK_HOME=$(ECO_BUILD) run RUN_SCRIPT=eco/event_mask.tcl RUN_LOG_NAME_STEM=6_1_eco
	test -f $@ -a -f $(ECO_RESULTS)/6_1_fill.sdc || { echo "eco: the ECO wrote no filled database (see $(ECO_BUILD)/logs/asap7/lassen_psr/base/6_1_eco.log)"; exit 1; }

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(ECO_STAMPS)/final.sum
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) WORK_HOME=$(ECO_BUILD) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) WORK_HOME=$(ECO_BUILD) do-gds

.PHONY: eco-synth eco-flow eco-signoff eco-views
eco-synth: $(ECO_SYNTH_NETLIST)
eco-flow: $(ECO_RESULTS)/6_final.gds

# Sign-off of the ECO's database against release 1.1's, then the project's
# own checks on it and the four-state check of the patched RTL
eco-signoff: eco-flow eco-synth
	signoff run $(ECO_CONFIG) -D src=$(ECO_SRC) -D synth=$(ECO_SYNTH) -D flow=$(ECO_BUILD) -D start=$(ECO_START) \
		-j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF) --record
	$(MAKE) -f scripts/checks.mk check-targets CHECK_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(ECO_CHECKS) \
		SIGNOFF_PARASITICS=$(abspath $(ECO_SIGNOFF))/parasitics CHECK_DESIGN=$(ECO_SRC)/design.json
	$(MAKE) eco-x-check
	$(MAKE) eco-equiv-cones

# Sign-off's equiv leaves the GHASH accumulator's next states undecided (signoff/pending), so
# our own proof takes exactly the registers that it names, and must fail on a netlist with two
# of their D nets swapped.
ECO_EQUIV_POINTS := $(ECO_SIGNOFF)/equiv/points.txt
ECO_EQUIV_DIR := build/eco1/equiv_cones

.PHONY: eco-equiv-cones
eco-equiv-cones:
	@test -f $(ECO_EQUIV_POINTS) || { echo "equiv-cones: FAIL no $(ECO_EQUIV_POINTS), run make eco-signoff first"; exit 1; }
	@if grep -q '^undecided' $(ECO_EQUIV_POINTS); then \
		python3 scripts/equiv_cones.py --gold $(ECO_SYNTH_NETLIST) --gate $(ECO_RESULTS)/6_final.v \
			--registers $(ECO_EQUIV_POINTS) --work $(ECO_EQUIV_DIR) --libs $(VIEWS_LIBS_ss) && \
		tests/cases/checks/equiv_cones_fault.sh $(ECO_SYNTH_NETLIST) $(ECO_RESULTS)/6_final.v \
			$(ECO_EQUIV_POINTS) $(ECO_EQUIV_DIR)/fault $(VIEWS_LIBS_ss); \
	else echo "equiv-cones: N/A, sign-off's equiv left no point undecided"; fi

# The views take the finished ECO as it stands: its results folder is named
# by its absolute path, which no flow rule matches.
eco-views: eco-flow
	$(MAKE) views VIEWS_RESULTS=$(abspath $(ECO_RESULTS)) VIEWS_DIR=$(ECO_VIEWS)
