# ------------------------------------------------------------------------------
# functional_route_setup.tcl  Route settings holding earlier ECO wiring
# ------------------------------------------------------------------------------

# Layers and modes as at the global route
source $::env(FLOW_SCRIPTS)/global_route.tcl

# ------------------------------------------------------------------------------
# Held nets of the metal-only change
# ------------------------------------------------------------------------------

# The detailed router rips up and redraws untouched neighbours of the patch,
# whatever their wire type, and trims their dead ends, so the nets of the
# metal-only change lost their wiring in the route and in the routed repair.
# Around each detailed route those nets are made special, with a copy of
# their shapes as special wires, which the router takes as fixed, and their
# own wire is detached meanwhile, so that it comes back unchanged. Names
# keep the DEF's escapes, so lines are split on spaces.
set ::held_names {}
set changes [open $::env(ECO_HELD_CHANGES) r]
while {[gets $changes line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] in {cut_net route branch} && [lindex $fields 1] ni $::held_names} {
        lappend ::held_names [lindex $fields 1]
    }
}
close $changes
if {![llength $::held_names]} {
    error "functional_route_setup: no nets to hold in $::env(ECO_HELD_CHANGES)"
}
set ::held_wires {}

proc hold_wiring {args} {
    set block [ord::get_db_block]
    set shapes 0
    foreach name $::held_names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "functional_route_setup: $name has no wiring to hold"
        }
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        $wire detach
        $net setSpecial
        dict set ::held_wires $name [list $wire $swire]
    }
    puts "functional_route_setup: [llength $::held_names] nets held with $shapes shapes"
}

proc release_wiring {args} {
    set block [ord::get_db_block]
    dict for {name entry} $::held_wires {
        lassign $entry wire swire
        set net [$block findNet $name]
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
    set ::held_wires {}
    puts "functional_route_setup: wiring of [llength $::held_names] held nets put back"
}

trace add execution detailed_route enter hold_wiring
trace add execution detailed_route leave release_wiring
