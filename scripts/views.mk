# Hand-off views of lassen_psr, included by the top Makefile after flow/flow.mk

# Final database
# By default the views follow the flow's own results, so make first brings the
# flow up to its final stage. A finished run is taken as it stands by naming
# its results folder by another path than the flow's, for example
#   make views VIEWS_RESULTS=$(pwd)/build/lassen_psr/results/asap7/lassen_psr/base
# because the flow's rules match only their own spelling of the path.
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR ?= build/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_READBACK := $(VIEWS_DIR)/readback
VIEWS_THREADS ?= 2

VIEWS_OPENROAD = openroad -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_STA = sta -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Kit views
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF := $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_RC_RULES := $(VIEWS_PLATFORM)/rcx_patterns.rules
views_libs = $(foreach flavor,L R SL,$(addprefix $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(flavor)VT_$(1)_nldm_211120.lib.gz INVBUF_$(flavor)VT_$(1)_nldm_220122.lib.gz \
	OA_$(flavor)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(flavor)VT_$(1)_nldm_211120.lib.gz \
	SEQ_$(flavor)VT_$(1)_nldm_220123.lib)) \
	$(addprefix $(VIEWS_PLATFORM)/lib/NLDM/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_64x256.lib fakeregfile_32x46.lib)
VIEWS_LIBS_ss := $(call views_libs,SS)
VIEWS_LIBS_ff := $(call views_libs,FF)

VIEW = $(VIEWS_DIR)/lassen_psr
VIEWS_ALL := $(VIEW).odb $(VIEW).gds $(VIEW).v $(VIEW)_pg.v $(VIEW).lef $(VIEW)_ss.spef $(VIEW)_ff.spef \
	$(VIEW)_func.sdc $(VIEW)_shift.sdc $(VIEW)_ss.lib $(VIEW)_ff.lib $(VIEWS_DIR)/skew_schedule.rst
VIEWS_CHECKS := $(addprefix $(VIEWS_READBACK)/,gds.ok spef_ss.ok spef_ff.ok sdc_func.ok sdc_shift.ok \
	model_openroad.ok model_sta.ok netlist_pg.ok)

# A step's output goes to its log. On a failure its FAIL and error lines are
# shown, the half-written view is removed and the step names itself.
define views_step
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(1)"
	@$(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { grep -E '^(FAIL|Error|\[ERROR)' $(VIEWS_LOGS)/$(1).log | head -n 5; \
		rm -f $(3); echo "views: FAIL $(1), see $(VIEWS_LOGS)/$(1).log"; exit 1; }
	@for view in $(3); do test -s $$view || { echo "views: FAIL $(1) wrote no $$view"; exit 1; }; done
endef

# A read-back passes when its script passes; the stamp records that.
define views_readback
	@mkdir -p $(VIEWS_READBACK)
	@rm -f $@
	@$(2) > $(VIEWS_READBACK)/$(1).log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(VIEWS_READBACK)/$(1).log; \
	if [ $$status -ne 0 ]; then echo "views: FAIL read-back $(1), see $(VIEWS_READBACK)/$(1).log"; exit 1; fi
	@touch $@
endef

.PHONY: views

views: $(VIEWS_ALL) $(VIEWS_CHECKS)
	@echo "views: every view written to $(VIEWS_DIR) and read back"

# Copies
$(VIEW).odb: $(VIEWS_RESULTS)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW).gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The flow's final stage writes the netlist beside its database.
$(VIEW).v: $(VIEWS_RESULTS)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	@test -s $(VIEWS_RESULTS)/6_final.v || { echo "views: FAIL no netlist $(VIEWS_RESULTS)/6_final.v"; exit 1; }
	cp $(VIEWS_RESULTS)/6_final.v $@

# Abstract and power-aware netlist
$(VIEW).lef $(VIEW)_pg.v &: $(VIEW).odb scripts/views/layout.tcl
	$(call views_step,layout,VIEWS_ODB=$(VIEW).odb VIEWS_LEF=$(VIEW).lef VIEWS_PG_NETLIST=$(VIEW)_pg.v \
		$(VIEWS_OPENROAD) scripts/views/layout.tcl,$(VIEW).lef $(VIEW)_pg.v)

# Parasitics, one session a corner
$(VIEW)_%.spef: $(VIEW).odb scripts/views/corner.tcl flow/layer_rc.tcl
	$(call views_step,spef_$*,VIEWS_ODB=$(VIEW).odb VIEWS_CORNER=$* VIEWS_RC_RULES=$(VIEWS_RC_RULES) \
		VIEWS_SPEF=$@ $(VIEWS_OPENROAD) scripts/views/corner.tcl,$@)

# Constraints of both modes, resolved to plain SDC
VIEWS_SDC_SOURCES := constraints/func.sdc constraints/shift.sdc constraints/common.tcl

$(VIEW)_%.sdc: $(VIEW).odb $(VIEW)_ss.spef $(VIEW)_ff.spef $(VIEWS_SDC_SOURCES) scripts/views/write_sdc.tcl
	$(call views_step,sdc_$*,VIEWS_ODB=$(VIEW).odb VIEWS_MODE=$* VIEWS_MODE_SDC=constraints/$*.sdc \
		VIEWS_SDC=$@ VIEWS_SDC_REFERENCE=$(VIEWS_LOGS)/sdc_$*_reference.sdc \
		VIEWS_LIBS_SS="$(VIEWS_LIBS_ss)" VIEWS_LIBS_FF="$(VIEWS_LIBS_ff)" \
		VIEWS_SPEF_SS=$(VIEW)_ss.spef VIEWS_SPEF_FF=$(VIEW)_ff.spef \
		$(VIEWS_OPENROAD) scripts/views/write_sdc.tcl,$@)

# Liberty models of the functional mode, one session a corner
$(VIEW)_%.lib: $(VIEW).odb $(VIEW)_%.spef $(VIEW)_func.sdc scripts/views/timing_model.tcl
	$(call views_step,liberty_$*,VIEWS_ODB=$(VIEW).odb VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
		VIEWS_SPEF=$(VIEW)_$*.spef VIEWS_SDC=$(VIEW)_func.sdc VIEWS_LIBERTY=$@ \
		$(VIEWS_OPENROAD) scripts/views/timing_model.tcl,$@)

# Realized skew schedule
# The schedule must be the one that the database was built with.
VIEWS_SKEW_SCHEDULE ?= flow/skew_schedule.txt

$(VIEWS_DIR)/skew_schedule.rst: $(VIEW).odb $(VIEW)_ss.spef $(VIEW)_ff.spef $(VIEWS_SKEW_SCHEDULE) \
		scripts/check_clocks.tcl scripts/clock_offsets.tcl scripts/views/skew_schedule.sh scripts/views/skew_table.tcl
	$(call views_step,skew_schedule,VIEWS_ODB=$(VIEW).odb VIEWS_RC_SCRIPT=$(VIEWS_PLATFORM)/setRC.tcl \
		VIEWS_LIBS_SS="$(VIEWS_LIBS_ss)" VIEWS_LIBS_FF="$(VIEWS_LIBS_ff)" \
		VIEWS_SPEF_SS=$(VIEW)_ss.spef VIEWS_SPEF_FF=$(VIEW)_ff.spef VIEWS_THREADS=$(VIEWS_THREADS) \
		SKEW_SCHEDULE=$(VIEWS_SKEW_SCHEDULE) SKEW_DIR=$(VIEWS_LOGS)/skew SKEW_TABLE=$@ scripts/views/skew_schedule.sh,$@)

# Read-back
$(VIEWS_READBACK)/gds.ok: $(VIEW).gds $(VIEW).lef scripts/views/readback_gds.py
	$(call views_readback,gds,VIEWS_GDS=$(VIEW).gds VIEWS_LEF=$(VIEW).lef $(VIEWS_PYTHON) scripts/views/readback_gds.py)

$(VIEWS_READBACK)/spef_%.ok: $(VIEW).v $(VIEW)_%.spef scripts/views/readback_spef.tcl
	$(call views_readback,spef_$*,VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_NETLIST=$(VIEW).v \
		VIEWS_SPEF=$(VIEW)_$*.spef $(VIEWS_STA) scripts/views/readback_spef.tcl)

$(VIEWS_READBACK)/sdc_%.ok: $(VIEW).v $(VIEW)_%.sdc scripts/views/readback_sdc.tcl
	$(call views_readback,sdc_$*,VIEWS_MODE=$* VIEWS_LIBS="$(VIEWS_LIBS_ss)" VIEWS_NETLIST=$(VIEW).v \
		VIEWS_SDC=$(VIEW)_$*.sdc VIEWS_SDC_REFERENCE=$(VIEWS_LOGS)/sdc_$*_reference.sdc \
		VIEWS_SDC_DUMP=$(VIEWS_READBACK)/sdc_$*_dump.sdc $(VIEWS_STA) scripts/views/readback_sdc.tcl)

VIEWS_MODEL_READBACK = VIEWS_NETLIST=$(VIEW).v VIEWS_LIBERTY_SS=$(VIEW)_ss.lib VIEWS_LIBERTY_FF=$(VIEW)_ff.lib \
	VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEW).lef

$(VIEWS_READBACK)/model_openroad.ok: $(VIEW).v $(VIEW).lef $(VIEW)_ss.lib $(VIEW)_ff.lib scripts/views/readback_model.tcl
	$(call views_readback,model_openroad,$(VIEWS_MODEL_READBACK) VIEWS_WRAPPER=$(VIEWS_READBACK)/wrapper_openroad.v \
		$(VIEWS_OPENROAD) scripts/views/readback_model.tcl)

$(VIEWS_READBACK)/model_sta.ok: $(VIEW).v $(VIEW)_ss.lib $(VIEW)_ff.lib scripts/views/readback_model.tcl
	$(call views_readback,model_sta,$(VIEWS_MODEL_READBACK) VIEWS_WRAPPER=$(VIEWS_READBACK)/wrapper_sta.v \
		$(VIEWS_STA) scripts/views/readback_model.tcl)

$(VIEWS_READBACK)/netlist_pg.ok: $(VIEW)_pg.v $(VIEW).v scripts/views/readback_netlist.tcl
	$(call views_readback,netlist_pg,VIEWS_LIBS="$(VIEWS_LIBS_ss)" VIEWS_NETLIST=$(VIEW).v \
		VIEWS_PG_NETLIST=$(VIEW)_pg.v $(VIEWS_STA) scripts/views/readback_netlist.tcl)

# Each read-back on a damaged copy of its view must fail, and name the damage.
VIEWS_FAULTS := $(VIEWS_DIR)/faults

define views_fault
	@mkdir -p $(VIEWS_FAULTS)
	@$(2) > $(VIEWS_FAULTS)/$(1).log 2>&1; status=$$?; grep '^FAIL' $(VIEWS_FAULTS)/$(1).log | head -n 3; \
	if [ $$status -eq 0 ]; then echo "views-faults: $(1) passed a damaged view"; exit 1; fi; \
	grep -q "^FAIL.*$(3)" $(VIEWS_FAULTS)/$(1).log || { echo "views-faults: $(1) failed without naming $(3)"; exit 1; }; \
	echo "views-faults: $(1) failed as it must"
endef

.PHONY: views-faults

views-faults: $(VIEWS_ALL)
	@mkdir -p $(VIEWS_FAULTS)
	sed '/^  PIN VDD/,/^  END VDD/ s/LAYER M9 ;/LAYER M8 ;/' $(VIEW).lef > $(VIEWS_FAULTS)/supply_on_m8.lef
	$(call views_fault,lef,$(VIEWS_MODEL_READBACK) VIEWS_LEF=$(VIEWS_FAULTS)/supply_on_m8.lef \
		VIEWS_WRAPPER=$(VIEWS_FAULTS)/wrapper.v $(VIEWS_OPENROAD) scripts/views/readback_model.tcl,supply pin VDD has a shape on M8)
	$(call views_fault,liberty,$(VIEWS_MODEL_READBACK) VIEWS_LIBERTY_FF=$(VIEW)_ss.lib \
		VIEWS_WRAPPER=$(VIEWS_FAULTS)/wrapper.v $(VIEWS_STA) scripts/views/readback_model.tcl,the FF model is not faster)
	awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' $(VIEW)_ss.spef \
		> $(VIEWS_FAULTS)/one_net_short.spef
	$(call views_fault,spef,VIEWS_CORNER=ss VIEWS_LIBS="$(VIEWS_LIBS_ss)" VIEWS_NETLIST=$(VIEW).v \
		VIEWS_SPEF=$(VIEWS_FAULTS)/one_net_short.spef $(VIEWS_STA) scripts/views/readback_spef.tcl,not fully annotated)
	sed 's/get_ports s_axis_tready/get_ports s_axis_tready_missing/' $(VIEW)_func.sdc > $(VIEWS_FAULTS)/unmatched.sdc
	$(call views_fault,sdc,VIEWS_MODE=func VIEWS_LIBS="$(VIEWS_LIBS_ss)" VIEWS_NETLIST=$(VIEW).v \
		VIEWS_SDC=$(VIEWS_FAULTS)/unmatched.sdc VIEWS_SDC_REFERENCE=$(VIEWS_LOGS)/sdc_func_reference.sdc \
		VIEWS_SDC_DUMP=$(VIEWS_FAULTS)/unmatched_dump.sdc $(VIEWS_STA) scripts/views/readback_sdc.tcl,does not fit the netlist)
	sed 's/^\(\s*SIZE\s\+\)[0-9.]\+/\1200.0/' $(VIEW).lef > $(VIEWS_FAULTS)/narrow.lef
	$(call views_fault,gds,VIEWS_GDS=$(VIEW).gds VIEWS_LEF=$(VIEWS_FAULTS)/narrow.lef $(VIEWS_PYTHON) scripts/views/readback_gds.py,outside the abstract)
	sed '0,/\.VDD(VDD)/ s/\.VDD(VDD),\?//' $(VIEW)_pg.v > $(VIEWS_FAULTS)/one_cell_unpowered.v
	$(call views_fault,netlist_pg,VIEWS_LIBS="$(VIEWS_LIBS_ss)" VIEWS_PG_NETLIST=$(VIEWS_FAULTS)/one_cell_unpowered.v \
		$(VIEWS_STA) scripts/views/readback_netlist.tcl,connections to VDD)
	grep -v '^SS clk_sw: ' $(VIEWS_LOGS)/skew/clocks_SS.log > $(VIEWS_FAULTS)/clocks_SS_no_clk_sw.log
	$(call views_fault,skew_table,tclsh scripts/views/skew_table.tcl $(VIEWS_LOGS)/skew/offsets.csv \
		$(VIEWS_FAULTS)/clocks_SS_no_clk_sw.log $(VIEWS_LOGS)/skew/clocks_FF.log $(VIEWS_SKEW_SCHEDULE) $(VIEW).odb,no unscheduled clk_sw flops at SS)
	@echo "views-faults: every read-back failed on its damaged view"
