# ------------------------------------------------------------------------------
# functional_route.tcl  Incremental route of the patched layout
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_placed.odb eco_placed.sdc

# Layers and modes as at the global route
source $::env(FLOW_SCRIPTS)/global_route.tcl

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------------------
# Nets of the patch
# ------------------------------------------------------------------------------

# The placement step saved its database, so the router's session of edits
# starts here. Each listed net is taken off and put back on one of its pins
# inside the session, which is what marks it for the incremental route, and
# its wires are removed. Spare cells are held with dont_touch, which is lifted
# for that moment. Start cells stayed in place.
global_route -start_incremental

set rerouted 0
set input [open $reports/eco_rerouted_nets.txt r]
while {[gets $input name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
        break
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
close $input
puts "functional_route: $rerouted nets to route"

global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# ------------------------------------------------------------------------------
# Antennas and fill
# ------------------------------------------------------------------------------

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $reports/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_wiring

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco_placed.sdc $::env(RESULTS_DIR)/5_route.sdc
