# Checks of the targets that the signoff command does not measure, run from the project root

FLOW_HOME ?= /opt/orfs/flow
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_DIR := build/checks

# Inputs
CHECK_RESULTS ?= build/lassen_psr/results/asap7/lassen_psr/base
CHECK_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
# signoff's own extraction for each corner, instead of the flow's SPEF (build/signoff/full/parasitics)
SIGNOFF_PARASITICS ?=
check_spef = $(if $(SIGNOFF_PARASITICS),$(SIGNOFF_PARASITICS)/$(1).spef,$(CHECK_SPEF))
CHECK_SPEF_SS ?= $(call check_spef,SS)
CHECK_SPEF_FF ?= $(call check_spef,FF)
CHECK_SPEF_TT ?= $(call check_spef,TT)
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_DESIGN ?= design.json
SKEW_SCHEDULE ?= flow/skew_schedule.txt
CLOCK_TABLE ?= $(CHECKS_DIR)/clock_offsets.csv

CHECK_OPENROAD := openroad -no_splash -exit -threads 2

# Liberty of one corner: the three flavors the flow uses, and the macros' typical views
CHECK_LIB_DIR := $(CHECK_PLATFORM)/lib/NLDM
check_libs = $(foreach flavor,L R SL,$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_, \
	AO_$(flavor)VT_$(1)_nldm_211120.lib.gz INVBUF_$(flavor)VT_$(1)_nldm_220122.lib.gz \
	OA_$(flavor)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(flavor)VT_$(1)_nldm_211120.lib.gz \
	SEQ_$(flavor)VT_$(1)_nldm_220123.lib)) \
	$(addprefix $(CHECK_LIB_DIR)/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_64x256.lib fakeregfile_32x46.lib)
CHECK_LIBS_SS := $(call check_libs,SS)
CHECK_LIBS_FF := $(call check_libs,FF)
CHECK_LIBS_TT := $(call check_libs,TT)

# A check's output goes to its log and to the terminal, and its status is kept.
check_run = mkdir -p $(CHECKS_DIR); $(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	grep -v -e 'STA-1212' -e 'ORD-2056' -e '^  fake' $(CHECKS_DIR)/$(1).log; exit $$status

# A fault run passes only if the check fails, and fails on each item named.
define check_fault
	@mkdir -p $(CHECKS_DIR)
	@$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; grep '^FAIL' $(CHECKS_DIR)/$(1).log | head -n 20; \
	if [ $$status -eq 0 ]; then echo "$(1): the bad input passed"; exit 1; fi; \
	for item in $(3); do \
		grep -q "^FAIL.*$$item" $(CHECKS_DIR)/$(1).log || { echo "$(1): no failure for $$item"; exit 1; }; \
	done; \
	echo "$(1): the bad input failed as it must"
endef

.PHONY: check-targets check-vt check-hold-buffers check-clocks check-idle-power check-scan-flush \
	check-faults check-vt-fault check-hold-buffers-fault check-clocks-fault check-idle-power-fault \
	check-scan-flush-test check-scan-flush-fault

# Every target, each run even when another fails
check-targets:
	@failed=; \
	for target in check-vt check-hold-buffers check-clocks check-idle-power check-scan-flush; do \
		$(MAKE) --no-print-directory -f scripts/checks.mk $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-targets: failed:$$failed"; exit 1; fi; \
	echo "check-targets: all passed"

# SLVT share
VT_CHECK = CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_vt.tcl

check-vt:
	@$(call check_run,vt,$(VT_CHECK))

check-vt-fault:
	$(call check_fault,vt_fault,CHECK_FAULT=tests/cases/checks/vt_fault.tcl $(VT_CHECK),'check_vt: SLVT share')

# Hold-buffer area
HOLD_CHECK = CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl

check-hold-buffers:
	@$(call check_run,hold_buffers,$(HOLD_CHECK))

check-hold-buffers-fault:
	$(call check_fault,hold_buffers_fault,CHECK_FAULT=tests/cases/checks/hold_buffers_fault.tcl $(HOLD_CHECK),'check_hold_buffers: hold cells take')

# Clock insertion, skew, scheduled offsets and clock slew, mode func
CLOCK_SDC ?= constraints/func.sdc
clock_check = CHECK_ODB=$(CHECK_ODB) CHECK_SDC="$(or $(4),$(CLOCK_SDC))" SKEW_SCHEDULE=$(or $(3),$(SKEW_SCHEDULE)) \
	CHECK_RC_SCRIPT=$(CHECK_PLATFORM)/setRC.tcl CHECK_CORNER=$(1) CHECK_CORNER_ROLE=$(2) \
	CHECK_LIBS="$(CHECK_LIBS_$(1))" CHECK_SPEF=$(CHECK_SPEF_$(1)) CHECK_TABLE=$(CHECKS_DIR)/clocks_$(1).csv \
	$(CHECK_OPENROAD) scripts/check_clocks.tcl

check-clocks:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	rm -f $(CHECKS_DIR)/clocks_SS.csv $(CHECKS_DIR)/clocks_FF.csv; \
	( $(call check_run,clocks_SS,$(call clock_check,SS,slow)) ) || status=1; \
	( $(call check_run,clocks_FF,$(call clock_check,FF,fast)) ) || status=1; \
	tclsh scripts/clock_offsets.tcl $(CLOCK_TABLE) SS=$(CHECKS_DIR)/clocks_SS.csv FF=$(CHECKS_DIR)/clocks_FF.csv || status=1; \
	exit $$status

check-clocks-fault:
	$(call check_fault,clocks_fault,$(call clock_check,SS,slow,tests/cases/checks/skew_schedule_fault.txt), \
		'group key_window .*planned -150' 'pattern u_crypto.\*no_such_register_q\* matches no' 'macro clock pin u_image.image3')
	$(call check_fault,clocks_broken,$(call clock_check,SS,slow,tests/cases/checks/skew_schedule_broken.txt), \
		'line 3 is not')
	$(call check_fault,clocks_slew_fault,$(call clock_check,SS,slow,tests/cases/checks/skew_schedule.txt, \
		constraints/func.sdc tests/cases/checks/clock_slew_fault.sdc),'clk_core clock slew .*limit 20.0 ps')

# Idle power against full load with the flow's final netlist and database
# Power is judged at SS (0.63 V, 100 C), the block's only named operating
# point and its hot one, which a fanless standby budget must hold. Leakage is
# most of the idle power there. POWER_CORNER=TT gives the typical corner.
POWER_DIR := $(CHECKS_DIR)/power
POWER_CORNER ?= SS
POWER_ENV = CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF_$(POWER_CORNER)) CHECK_SDC=constraints/func.sdc \
	CHECK_CORNER=$(POWER_CORNER) CHECK_LIBS="$(CHECK_LIBS_$(POWER_CORNER))" CHECK_RC_SCRIPT=$(CHECK_PLATFORM)/setRC.tcl

IDLE_POWER_CHECK = $(POWER_ENV) CHECK_NETLIST=$(CHECK_NETLIST) CHECK_DESIGN=$(CHECK_DESIGN) scripts/check_idle_power.sh

check-idle-power:
	@$(call check_run,idle_power,POWER_DIR=$(POWER_DIR) $(IDLE_POWER_CHECK))

# The workload's activity stands in for idle as well, from the last check-idle-power run.
# The second case runs that run's simulation on the saturated workload with no
# polling, a full-load window that the check must refuse.
power_workload_window = "$$(sed -n 's/^WINDOW_PS //p' $(POWER_DIR)/workload.log)"
check-idle-power-fault:
	$(call check_fault,idle_power_fault,$(POWER_ENV) IDLE_SAIF=$(POWER_DIR)/workload.saif \
		IDLE_WINDOW=$(power_workload_window) WORKLOAD_SAIF=$(POWER_DIR)/workload.saif \
		WORKLOAD_WINDOW=$(power_workload_window) $(CHECK_OPENROAD) scripts/idle_power.tcl,'idle power is 100.0%')
	$(call check_fault,idle_power_load_fault,POWER_DIR=$(POWER_DIR)_fault POWER_SIMULATION=$(POWER_DIR)/obj/power_trace \
		POWER_WORKLOAD_ARGS=+window_ns=20000 $(IDLE_POWER_CHECK), \
		'full-load window carries 8.4[0-9]* Gb/s' 'full-load window has no AHB polling')

# Scan flush through every chain of the final netlist
SCAN_LEFS := $(addprefix $(CHECK_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x64.lef fakeram_256x128.lef fakeram7_64x256.lef fakeregfile_32x46.lef)
scan_flush = SCAN_LEFS="$(SCAN_LEFS)" SCAN_NETLIST=$(1) SCAN_DIR=$(2) scripts/check_scan_flush.sh
SCAN_TEST_DIR := $(CHECKS_DIR)/scan_test

check-scan-flush:
	@$(call check_run,scan_flush,$(call scan_flush,$(CHECK_NETLIST),$(CHECKS_DIR)/scan))

# The same check on a small scanned netlist of its own, and on two damaged copies
$(SCAN_TEST_DIR)/%.v: tests/cases/checks/scan_netlist.tcl
	@mkdir -p $(SCAN_TEST_DIR)
	tclsh $< $@ $*

check-scan-flush-test: $(SCAN_TEST_DIR)/good.v
	@$(call check_run,scan_flush_test,$(call scan_flush,$<,$(SCAN_TEST_DIR)/good))

check-scan-flush-fault: $(SCAN_TEST_DIR)/scan_enable.v $(SCAN_TEST_DIR)/broken.v
	$(call check_fault,scan_flush_fault,$(call scan_flush,$(SCAN_TEST_DIR)/scan_enable.v,$(SCAN_TEST_DIR)/scan_enable), \
		'chain 6: 3 flops.* 207 wrong')
	$(call check_fault,scan_flush_broken,$(call scan_flush,$(SCAN_TEST_DIR)/broken.v,$(SCAN_TEST_DIR)/broken), \
		'chain 4: after 2 flops' '2 flops are on no chain')

# Every check on its bad input
check-faults: check-vt-fault check-hold-buffers-fault check-clocks-fault check-idle-power-fault \
	check-scan-flush-test check-scan-flush-fault
