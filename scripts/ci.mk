# CI placement and the checks on it, in a build folder of their own

# Read after flow/flow.mk, either by an include in the Makefile or as
# make -f Makefile -f scripts/ci.mk. The guard lets both happen at once.
ifndef CI_MAKEFILE_READ
CI_MAKEFILE_READ := 1
CI_BUILD ?= build/ci
CI_PLACED = $(CI_BUILD)/results/asap7/lassen_psr/base/3_ci_place.odb
CI_MAKE = $(MAKE) --no-print-directory -f Makefile -f scripts/ci.mk FLOW_BUILD=$(CI_BUILD) \
	FLOW_PLACED=$(CI_PLACED) SKIP_REPORT_METRICS=1 NUM_CORES=$(NUM_CORES)

.PHONY: ci-flow ci-gate-func ci-gate-shift ci-gate-layout ci-floorplan ci-floorplan-fault ci-early

ci-flow:
	$(CI_MAKE) $(CI_PLACED)

ci-gate-func ci-gate-shift ci-gate-layout: ci-gate-%:
	$(CI_MAKE) ci-run-gate CHECK_MODE=$*

ci-floorplan:
	$(CI_MAKE) check-floorplan

ci-floorplan-fault:
	$(CI_MAKE) check-floorplan-fault

ci-early:
	$(CI_MAKE) ci-run-early

ifeq ($(FLOW_BUILD),$(CI_BUILD))
# The CI database stops after global placement. Resizing and placement
# improvement are left out, and the cells are only legalized, so that the
# gate and the floorplan check see rows, halos and supplies as the full flow
# leaves them. The detailed placement step reads its input by a fixed name.
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sum
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(CI_PLACED): $(FLOW_RESULTS)/3_3_place_gp.odb
	cp $< $(FLOW_RESULTS)/3_4_place_resized.odb
	$(FLOW_ORFS) ENABLE_DPO=0 do-3_5_place_dp
	mv $(FLOW_RESULTS)/3_5_place_dp.odb $@

.PHONY: ci-run-gate ci-run-early
ci-run-gate: $(CI_PLACED)
	$(FLOW_ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_$(CHECK_MODE) \
		CHECK_MODE=$(CHECK_MODE) CHECK_ODB=$(CI_PLACED)

ci-run-early: $(CI_PLACED)
	signoff run signoff/lassen_psr.toml --early $(CI_PLACED) -D flow=$(CI_BUILD) -j $(NUM_CORES) \
		--out $(CI_BUILD)/signoff_early
endif
endif
