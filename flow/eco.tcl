# ------------------------------------------------------------------------------
# eco.tcl  Timing and electrical repair of the routed layout
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Layers and modes as at the global route
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block   [ord::get_db_block]
set modes   {func shift}
set reports $::env(REPORTS_DIR)

# ------------------------------------------------------------------------------
# Parasitics, slack and layout records
# ------------------------------------------------------------------------------

# The rules file holds one nominal model. Each corner takes its capacitance
# times the factor of ECO_RC_FACTORS, the spread that the sign-off extraction
# applies, and its SPEF serves the scenes of both modes at that corner.
proc read_routed_parasitics {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::env(OBJECTS_DIR)/5_eco_nominal.spef
    write_spef $nominal
    set input [open $nominal r]
    set text [read $input]
    close $input
    foreach {corner factor} $::env(ECO_RC_FACTORS) {
        if {[regsub -line {^\*C_UNIT[ \t]+\S+} $text "*C_UNIT $factor" scaled] != 1} {
            error "eco: no C_UNIT line in $nominal"
        }
        set path $::env(OBJECTS_DIR)/5_eco_$corner.spef
        set output [open $path w]
        puts -nonewline $output $scaled
        close $output
        set scenes [get_scenes *$corner]
        if {![llength $scenes]} {
            error "eco: no scene at corner $corner"
        }
        foreach scene $scenes {
            read_spef -corner [get_name $scene] $path
        }
    }
}

# Worst setup (max) and hold (min) slack in ns, keyed by mode, corner and side
proc scene_slacks {} {
    set slacks {}
    foreach mode $::modes {
        foreach scene [get_scenes -modes $mode] {
            set corner [string map [list ${mode}_ {}] [get_name $scene]]
            foreach side {max min} {
                set worst 1e30
                foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
                    set worst [expr {min($worst, [get_property $path slack])}]
                }
                dict set slacks $mode $corner $side $worst
            }
        }
    }
    return $slacks
}

proc electrical_violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

# Master and place of every cell, and the pins of every signal net
proc cell_records {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    return $cells
}

proc net_records {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Before the repair
# ------------------------------------------------------------------------------

# The extraction stops on shorts and opens, so a broken input ends the run here.
if {[catch read_routed_parasitics message]} {
    puts "FAULT routed layout not extracted: $message"
    error "eco: routed layout not extracted"
}
set slack_before      [scene_slacks]
set electrical_before [electrical_violations]

remove_fillers
set cells_before [cell_records]
set nets_before  [net_records]

# ------------------------------------------------------------------------------
# Repair in both modes
# ------------------------------------------------------------------------------

global_route -start_incremental

# Ends that meet the hold margin already are left alone, which takes an
# option of the layout tool's own.
set hold_args {}
if {[info exists ::env(ECO_HOLD_TOOL_ARGS)]} {
    set hold_args $::env(ECO_HOLD_TOOL_ARGS)
}

repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_args

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Changed cells and nets
# ------------------------------------------------------------------------------

set cells_after [cell_records]
set added   {}
set removed {}
set resized {}
set moved   {}
dict for {name record} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
        continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $record 0]} {
        lappend resized $name
    } elseif {[lrange $old 1 end] ne [lrange $record 1 end]} {
        lappend moved $name
    }
}
dict for {name record} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed $name
    }
}

# A net is routed again where its pins changed, or where a cell on it was
# resized or moved, since the pin shapes then stand elsewhere.
set nets_after [net_records]
set rerouted {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set rerouted $name 1
    }
}
foreach name [concat $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] 1
        }
    }
}
foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
    [llength $moved] moved, [dict size $rerouted] nets to route"

# ------------------------------------------------------------------------------
# Incremental route and fill
# ------------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $reports/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Long nets routed anew can break the antenna rules again
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $reports/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $reports/5_eco_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

drt::check_drc -output_file $reports/5_eco_drc.rpt
set input [open $reports/5_eco_drc.rpt r]
set drc_count [regexp -all -line {^\s*violation type:} [read $input]]
close $input

# ------------------------------------------------------------------------------
# After the route
# ------------------------------------------------------------------------------

set faults {}
if {[catch read_routed_parasitics message]} {
    lappend faults "layout not extracted after the route: $message"
    set slack_after      {}
    set electrical_after {- - -}
} else {
    set slack_after      [scene_slacks]
    set electrical_after [electrical_violations]
}
if {$drc_count} {
    lappend faults "$drc_count routing DRC violations, listed in $reports/5_eco_drc.rpt"
}
if {$antenna_nets} {
    lappend faults "$antenna_nets nets break the antenna rules"
}
if {![design_is_routed]} {
    lappend faults "nets left unrouted"
}
dict for {mode corners} $slack_after {
    dict for {corner sides} $corners {
        dict for {side slack} $sides {
            if {$slack < 0} {
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                lappend faults [format "%s slack %.4f ns in mode %s at corner %s" $check $slack $mode $corner]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $reports/5_eco.rpt w]
puts $report "5_eco.rpt  ECO of the routed layout, written by flow/eco.tcl"
puts $report ""
puts $report [format "%-28s %8d" "Cells added"     [llength $added]]
puts $report [format "%-28s %8d" "Cells removed"   [llength $removed]]
puts $report [format "%-28s %8d" "Cells resized"   [llength $resized]]
puts $report [format "%-28s %8d" "Cells moved"     [llength $moved]]
puts $report [format "%-28s %8d" "Nets rerouted"   [dict size $rerouted]]
puts $report [format "%-28s %8d" "DRC after the route" $drc_count]
puts $report [format "%-28s %8d" "Antenna violations" $antenna_nets]
puts $report [format "%-28s %8s" "Slew, cap, fanout before" [join $electrical_before /]]
puts $report [format "%-28s %8s" "Slew, cap, fanout after"  [join $electrical_after /]]
puts $report ""
puts $report "Worst slack in ns, extracted parasitics (setup margin $::env(ECO_SETUP_MARGIN), hold margin $::env(ECO_HOLD_MARGIN))"
puts $report [format "%-6s %-6s %12s %12s %12s %12s" mode corner setup_before setup_after hold_before hold_after]
dict for {mode corners} $slack_before {
    dict for {corner sides} $corners {
        set row [list $mode $corner]
        foreach side {max min} {
            lappend row [dict get $sides $side]
            if {[dict exists $slack_after $mode $corner $side]} {
                lappend row [format %.4f [dict get $slack_after $mode $corner $side]]
            } else {
                lappend row -
            }
        }
        puts $report [format "%-6s %-6s %12.4f %12s %12.4f %12s" {*}$row]
    }
}
puts $report ""
puts $report "Faults: [llength $faults]"
foreach fault $faults {
    puts $report "  $fault"
}
close $report

set changes [open $reports/5_eco_changes.rpt w]
puts $changes "5_eco_changes.rpt  Cells changed by the ECO, written by flow/eco.tcl"
foreach name $added {
    puts $changes "added    $name [lindex [dict get $cells_after $name] 0]"
}
foreach name $removed {
    puts $changes "removed  $name [lindex [dict get $cells_before $name] 0]"
}
foreach name $resized {
    puts $changes "resized  $name [lindex [dict get $cells_before $name] 0] -> [lindex [dict get $cells_after $name] 0]"
}
foreach name $moved {
    puts $changes "moved    $name"
}
close $changes

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# A failed layout is kept apart, so that make never takes it for the stage's.
foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    write_db $::env(RESULTS_DIR)/5_eco-failed.odb
    error "eco: [llength $faults] faults, see $reports/5_eco.rpt"
}
write_db $::env(RESULTS_DIR)/5_eco.odb
puts "eco: layout clean and timing met in both modes at every corner"
