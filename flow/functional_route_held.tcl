# ------------------------------------------------------------------------------
# functional_route_held.tcl  Incremental route keeping earlier ECO wiring
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_placed.odb eco_placed.sdc

# Layers and modes as at the global route, and the nets of the metal-only
# change held around each detailed route
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------------------
# Nets of the patch
# ------------------------------------------------------------------------------

# As in the route of release 1.1, each listed net is taken off and put back
# on one of its pins inside the router's session of edits, which marks it
# for the incremental route, and its wires are removed.
global_route -start_incremental

set rerouted 0
set input [open $reports/eco_rerouted_nets.txt r]
while {[gets $input name] >= 0} {
    if {$name in $::held_names} {
        error "functional_route_held: the patch touches $name, which must keep its wiring"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $dont_touch
        break
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
close $input
puts "functional_route_held: $rerouted nets to route"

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
