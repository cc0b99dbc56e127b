# ------------------------------------------------------------------------------
# flow.mk  Implementation of a level from RTL to GDS
# ------------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
PDK_ROOT      ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# The level is trofa_fsync unless make's command line names another level's
# top, settings, sources and build folder (fsync8/level.mk).
DESIGN_TOP    ?= trofa_fsync
FLOW_CONFIG   ?= flow/config.mk
FLOW_BUILD    ?= build/flow
FLOW_RESULTS   = $(FLOW_BUILD)/results
FLOW_STAMPS    = $(FLOW_BUILD)/stamps
FLOORPLAN_DIR  = $(FLOW_BUILD)/floorplan
FLOW_THREADS   = 8
NUM_CARRIERS  ?= 6
RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))
PLATFORM_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_REF_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(SRAM_REF_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
FLOW_LEFS      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(SRAM_REF_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) FLOW_VARIANT=base WORK_HOME=$(FLOW_BUILD) \
       RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_BUILD)/logs REPORTS_DIR=$(FLOW_BUILD)/reports \
       OBJECTS_DIR=$(FLOW_BUILD)/objects FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
       NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE)

FLOW_SETTINGS = $(FLOW_CONFIG) $(LEVEL_SETTINGS) flow/flow.mk tools/tools.mk
FLOORPLAN_INPUTS = $(FLOW_SETTINGS) flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl \
                   flow/tracks.tcl flow/place_pins.tcl flow/tapcell.tcl flow/clock_root.tcl flow/pdn.tcl \
                   flow/regions.tcl $(LEVEL_FLOORPLAN_INPUTS)
PLACE_INPUTS = $(FLOW_SETTINGS) flow/post_global_place.tcl flow/scan_stitch.tcl tools/repair_case_ports.tcl
CTS_INPUTS   = $(FLOW_SETTINGS) flow/cts_setup.tcl flow/cts_repair.tcl flow/modes.tcl \
               constraints/func.sdc constraints/shift.sdc
ROUTE_INPUTS = $(FLOW_SETTINGS) flow/global_route.tcl flow/modes.tcl flow/stage_gate.py $(LEVEL_ROUTE_INPUTS)
FINAL_INPUTS = $(FLOW_SETTINGS)

.PHONY: synth floorplan place place-timing cts global-route route final gds layout path-classes \
        ci-flow flow-check equivalence-placed flow-picture FORCE

# $(call LAYOUT_PICTURE,DEF,PNG)
LAYOUT_PICTURE = LAYOUT_DEF=$(1) LAYOUT_PNG=$(2) LAYOUT_LEFS="$(FLOW_LEFS)" QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_splash flow/layout_picture.tcl > $(FLOW_BUILD)/logs/$(basename $(notdir $(2)))_picture.log 2>&1

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------

# A stamp holds the hash of its stage's inputs and is rewritten only when that
# hash changes, so make redoes a stage on new content, never on a new date.
define content_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_STAMPS)/synth.hash: $(RTL_FILES) constraints/func.sdc tools/synth.tcl $(FLOW_SETTINGS) FORCE
	$(call content_stamp,NUM_CARRIERS=$(NUM_CARRIERS))

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.hash $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp)

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.hash $(PLACE_INPUTS) FORCE
	$(call content_stamp)

$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.hash $(CTS_INPUTS) FORCE
	$(call content_stamp)

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/cts.hash $(ROUTE_INPUTS) FORCE
	$(call content_stamp)

$(FLOW_STAMPS)/final.hash: $(FLOW_STAMPS)/route.hash $(FINAL_INPUTS) FORCE
	$(call content_stamp)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.hash
	@mkdir -p $(FLOW_RESULTS) $(FLOW_BUILD)/logs
	$(call SYNTHESIZE,$(FLOW_BUILD)/synth,$(NUM_CARRIERS),$(FLOW_THREADS),$(RTL_FILES)) \
	    > $(FLOW_BUILD)/logs/1_1_synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/1_1_synth.log; exit 1; }
	cp $(FLOW_BUILD)/synth/1_synth.v $(FLOW_RESULTS)/1_synth.v
	cp $(FLOW_BUILD)/synth/1_synth.v $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

floorplan: $(FLOW_RESULTS)/2_floorplan.def

# CORE_SIZE (width and height in um) on the command line keeps the core of an
# earlier outline in place of the one the netlist gives, for a trial in a
# build folder of its own.
$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_STAMPS)/floorplan.hash $(FLOW_RESULTS)/1_synth.odb
	$(PYTHON) flow/floorplan.py --netlist $(FLOW_RESULTS)/1_synth.v --lef $(FLOW_LEFS) \
	    --config $(FLOW_CONFIG) --out $(FLOORPLAN_DIR) $(if $(CORE_SIZE),--core-size $(CORE_SIZE))
	set -a && . $(FLOORPLAN_DIR)/floorplan.env && set +a && $(ORFS) do-floorplan
	$(call SAVE_DEF,2_floorplan)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Global placement alone, for the checks of every landing
$(FLOW_RESULTS)/3_3_place_gp.def: $(FLOW_STAMPS)/place.hash $(FLOW_RESULTS)/2_floorplan.def
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call SAVE_DEF,3_3_place_gp)

place: $(FLOW_RESULTS)/3_place.def

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_3_place_gp.def
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call SAVE_DEF,3_place)

place-timing: $(FLOW_BUILD)/reports/3_place_timing.rpt

$(FLOW_BUILD)/reports/3_place_timing.rpt: $(FLOW_RESULTS)/3_place.def flow/report_timing.tcl constraints/func.sdc
	$(call REPORT_TIMING,$(FLOW_RESULTS)/3_place.odb,$@)
	@sed -n '/^clock /,/^$$/p' $@

flow-picture: $(FLOW_BUILD)/place.png

$(FLOW_BUILD)/place.png: $(FLOW_RESULTS)/3_place.def flow/layout_picture.tcl
	$(call LAYOUT_PICTURE,$<,$@)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts: $(FLOW_RESULTS)/4_cts.def

$(FLOW_RESULTS)/4_cts.def: $(FLOW_STAMPS)/cts.hash $(FLOW_RESULTS)/3_place.def
	$(ORFS) do-cts
	$(call SAVE_DEF,4_cts)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow and with
# setup nearly met, since its run is most of the flow's time.
global-route: $(FLOW_RESULTS)/5_1_grt.def

$(FLOW_RESULTS)/5_1_grt.def: $(FLOW_STAMPS)/route.hash $(FLOW_RESULTS)/4_cts.def
	$(ORFS) do-5_1_grt
	$(PYTHON) flow/stage_gate.py --metrics $(FLOW_BUILD)/logs/5_1_grt.json \
	    --log $(FLOW_BUILD)/logs/5_1_grt.log
	$(call SAVE_DEF,5_1_grt)

route: $(FLOW_RESULTS)/5_route.def

$(FLOW_RESULTS)/5_route.def: $(FLOW_RESULTS)/5_1_grt.def
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call SAVE_DEF,5_route)
	$(call SAVE_NETLIST,5_route)

# ------------------------------------------------------------------------------
# Final layout and GDS
# ------------------------------------------------------------------------------

final: $(FLOW_RESULTS)/6_final.def

# The ECO's layout, routed and filled, takes the place of the density fill
# step, which reads the routed layout and is off on this platform.
$(FLOW_RESULTS)/6_final.def: $(FLOW_STAMPS)/final.hash $(FLOW_RESULTS)/5_eco.odb
	cp $(FLOW_RESULTS)/5_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds

$(FLOW_BUILD)/final.png: $(FLOW_RESULTS)/6_final.def flow/layout_picture.tcl
	$(call LAYOUT_PICTURE,$<,$@)

# From a clean checkout to GDS and both pictures
layout: $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/place.png $(FLOW_BUILD)/final.png

# ------------------------------------------------------------------------------
# Worst path of each timing class, at global route and on the final layout
# ------------------------------------------------------------------------------

CLASS_LIBS_slow = $(FLOW_SLOW_LIBS)
CLASS_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(SRAM_REF_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
CLASS_REPORTS   = $(foreach stage,grt final,$(foreach corner,slow fast,$(FLOW_BUILD)/reports/path_classes_$(stage)_$(corner).txt))

path-classes: $(CLASS_REPORTS)
	@for report in $(CLASS_REPORTS); do echo "== $$report"; sed -n '/^corner/,$$p' $$report; done

$(FLOW_BUILD)/reports/path_classes_grt_%.txt: $(FLOW_RESULTS)/5_1_grt.def flow/path_classes.tcl
	CLASS_CORNER=$* CLASS_PARASITICS=estimated CLASS_LIBS="$(CLASS_LIBS_$*)" CLASS_SPEF=none \
	    $(call RUN_PNR_SCRIPT,flow/path_classes.tcl,$(FLOW_RESULTS)/5_1_grt.odb,$@)

$(FLOW_BUILD)/reports/path_classes_final_%.txt: $(FLOW_RESULTS)/6_final.def flow/path_classes.tcl
	CLASS_CORNER=$* CLASS_PARASITICS=extracted CLASS_LIBS="$(CLASS_LIBS_$*)" \
	CLASS_SPEF=$(FLOW_BUILD)/reports/path_classes_$*.spef \
	    $(call RUN_PNR_SCRIPT,flow/path_classes.tcl,$(FLOW_RESULTS)/6_final.odb,$@)

# ------------------------------------------------------------------------------
# Checks of every landing
# ------------------------------------------------------------------------------

flow-check: $(FLOW_RESULTS)/3_3_place_gp.def
	$(call RUN_PNR_SCRIPT,flow/check_placed.tcl,$(FLOW_RESULTS)/3_3_place_gp.odb,$(FLOW_BUILD)/logs/check_placed.log)
	$(PYTHON) scripts/check_floorplan.py --floorplan-def $(FLOW_RESULTS)/2_floorplan.def \
	    --placed-def $< --global-placement --config $(FLOW_CONFIG) --lef $(FLOW_LEFS)

# The last netlist of the checked flow against the RTL
equivalence-placed: $(FLOW_RESULTS)/3_3_place_gp.def
	$(call SAVE_NETLIST,3_3_place_gp)
	$(call EQUIVALENCE,$(FLOW_RESULTS)/3_3_place_gp.v)
	@tail -5 $(EQUIV_DIR)/run.log

ci-flow: flow-check equivalence-placed
