# ------------------------------------------------------------------------------
# level.mk  Flow targets of the eight-carrier level trofa_fsync8
# ------------------------------------------------------------------------------

# The level runs the same flow as trofa_fsync, by a second make with its own
# top, sources, settings and build folder named on the command line.
FSYNC8_FLOW     = $(FSYNC8_DIR)/flow
FSYNC8_RESULTS  = $(FSYNC8_FLOW)/results

# Its settings include those of trofa_fsync, and its own hook scripts are
# inputs of the stages that run them.
FSYNC8 = $(MAKE) --no-print-directory DESIGN_TOP=trofa_fsync8 NUM_CARRIERS=8 \
    FLOW_CONFIG=flow/fsync8/config.mk LEVEL_SETTINGS=flow/config.mk \
    LEVEL_FLOORPLAN_INPUTS="flow/fsync8/post_pdn.tcl flow/fsync8/spare_clusters.tcl" \
    LEVEL_ROUTE_INPUTS=flow/fsync8/global_route.tcl \
    FLOW_BUILD=$(FSYNC8_FLOW) RTL_FILES="$(FSYNC8_RTL)"

.PHONY: fsync8-synth fsync8-floorplan fsync8-place fsync8-cts fsync8-global-route fsync8-layout \
        fsync8-ci-flow fsync8-path-classes fsync8-place-timing fsync8-flow-picture fsync8-floorplan-selftest

fsync8-synth fsync8-floorplan fsync8-place fsync8-cts fsync8-global-route fsync8-layout fsync8-ci-flow \
fsync8-path-classes fsync8-place-timing fsync8-flow-picture: fsync8-%: fsync8-sources
	$(FSYNC8) $*

# The floorplan's channel budget must stop a floorplan whose channels are
# narrowed past it: the middle SRAM rows 100 um apart, as first planned,
# leave each channel about 30 um lower.
FSYNC8_SELFTEST = $(FSYNC8_DIR)/selftest

fsync8-floorplan-selftest: fsync8-synth
	@mkdir -p $(FSYNC8_SELFTEST)
	sed -e 's/^export SRAM_MIDDLE_GAP *= *40$$/export SRAM_MIDDLE_GAP      = 100/' flow/fsync8/config.mk \
	    > $(FSYNC8_SELFTEST)/config_narrow.mk
	@grep -q 'SRAM_MIDDLE_GAP *= 100$$' $(FSYNC8_SELFTEST)/config_narrow.mk
	@if $(PYTHON) flow/floorplan.py --netlist $(FSYNC8_RESULTS)/1_synth.v --lef $(FLOW_LEFS) \
	      --config $(FSYNC8_SELFTEST)/config_narrow.mk --out $(FSYNC8_SELFTEST)/floorplan \
	      > $(FSYNC8_SELFTEST)/floorplan_narrow.log 2>&1; then \
	  echo "fsync8-floorplan-selftest: FAIL, the floorplan stood with narrowed channels"; exit 1; fi
	@tail -1 $(FSYNC8_SELFTEST)/floorplan_narrow.log
	@grep -q 'over the 70% budget' $(FSYNC8_SELFTEST)/floorplan_narrow.log
	@echo "fsync8-floorplan-selftest: the floorplan stops on channels narrowed past the budget"
