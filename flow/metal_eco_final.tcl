# ------------------------------------------------------------------------------
# metal_eco_final.tcl  Database of the metal-only ECO layout
# ------------------------------------------------------------------------------

# The edited database keeps the released one's order and attributes, and the
# changed nets take their spliced wiring from the generated script.
read_db $::env(ECO_PATCHED_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc eco_wire {name elements} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco_final: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach element $elements {
        lassign $element kind layer_name x y
        set layer [$::tech findLayer $layer_name]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        switch $kind {
            segment {
                $encoder addPoint [lindex $element 4] [lindex $element 5]
            }
            via {
                set via [$::tech findVia [lindex $element 4]]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    $encoder addVia [$::block findVia [lindex $element 4]]
                }
            }
            rect {
                $encoder addRect {*}[lrange $element 4 7]
            }
        }
    }
    $encoder end
}

source $::env(ECO_WIRES)

# Connections and antennas of the whole layout, before the final report
check_placement -verbose
check_wiring
set antenna_nets [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]
if {$antenna_nets > 0} {
    error "metal_eco_final: $antenna_nets nets break the antenna rule"
}

write_db $::env(ECO_FINAL_ODB)
