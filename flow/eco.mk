# ------------------------------------------------------------------------------
# eco.mk  Timing and electrical ECO on the routed layout
# ------------------------------------------------------------------------------

ECO_INPUTS = $(FLOW_SETTINGS) flow/eco.mk flow/eco.tcl flow/global_route.tcl flow/modes.tcl \
             constraints/func.sdc constraints/shift.sdc $(LEVEL_ROUTE_INPUTS)

# Slack that the repair aims for, in ns. On the seven-carrier layout the
# layout tool read the worst hold at the fast corner 31 ps above the sign-off
# timer (mode shift, scan_in ports), so hold repair aims 40 ps past zero.
ECO_SETUP_MARGIN ?= 0.02
ECO_HOLD_MARGIN  ?= 0.04

# Maximum and minimum RC of each corner, as in the hand-off parasitics
ECO_RC_FACTORS   =  slow 1.12 fast 0.88

.PHONY: eco

$(FLOW_STAMPS)/eco.hash: $(FLOW_STAMPS)/route.hash $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_RC_FACTORS))

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The stage runs on every layout and writes its report even where it changes
# nothing. It fails on a routing DRC, an antenna or a slack under zero.
eco: $(FLOW_RESULTS)/5_eco.odb

$(FLOW_RESULTS)/5_eco.odb: $(FLOW_STAMPS)/eco.hash $(FLOW_RESULTS)/5_route.def
	rm -f $@
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_RC_FACTORS="$(ECO_RC_FACTORS)" \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco > /dev/null \
	    || { grep FAULT $(FLOW_BUILD)/logs/5_eco.log || tail -30 $(FLOW_BUILD)/logs/5_eco.log; exit 1; }
	@sed -n '1,/^Faults/p' $(FLOW_BUILD)/reports/5_eco.rpt
