# OpenROAD-flow-scripts settings for lassen_psr (asap7), read from the project root

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = lassen_psr
export DESIGN_NICKNAME = lassen_psr
export PLATFORM = asap7

ifeq ($(strip $(VERILOG_FILES)),)
$(error VERILOG_FILES is empty: run the flow through flow/flow.mk, which takes the RTL list from design.json)
endif
export VERILOG_FILES
export SDC_FILE = constraints/flow.sdc
export FLOW_SDC = constraints/flow.sdc

# SRAM macros
MACRO_MASTERS = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Synthesis maps at the slow corner. Every later stage times slow and fast
# together, and the SRAMs bring their typical view to both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops, ties and clock buffers are LVT. The SLVT share is
# held to the 28% cap by the trial runs, not by a setting.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# State machines keep the encodings written in the RTL. Yosys's fsm pass
# recoded the AHB slave's 3-bit state into six flops, and the recoded
# netlist differs from the RTL from states that reset never reaches.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20

# Floorplan
# The core holds the synthesized cells and macros at 54% and is 1.4 times as
# wide as it is high. The margin leaves room for the pins outside the core.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.714
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The routability mode spent 3 of 13 minutes of global placement reverting
# for RUDY peaks, while global routing of the same placement had no overflow
# on any layer (M2 38% used), so it is off.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# Global placement pulls each lockup latch towards the other tree's flop
# that it feeds; flow/lockup_place.tcl puts it back beside its launching flop
# (run 08: scan_lockup_2 49 um from its leaf buffer, 64 ps of clock slew at TT).
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/lockup_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# Clock tree
# Port budgets follow the built tree, so timing is repaired only after the
# hook has read the constraints again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
# flow/skew.tcl builds each SRAM clock pin that flow/cts.tcl held back a branch
# of its own from its gated tree, and then sources flow/post_cts.tcl.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/skew.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# Routing
# The technology LEF has no antenna rules, and the repair after global routing
# spent over 12 minutes in the checker, most likely on the unbuffered scan_en.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Detailed routing made some nets' slew up to 14% worse than the global
# route's estimate (run 11), so the global-route stage repairs slew once more
# with a margin before the guides go to the detailed router.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_slew.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
# The stage reports' report_checks does not end where an input selects the
# clock ahead of a port's reference pin, as test_mode does in the flow
# constraints (run 07's global route stood 22 minutes in it), so the flow's
# metrics reports are off. Timing is judged by sign-off and the ECO's report.
export SKIP_REPORT_METRICS = 1
