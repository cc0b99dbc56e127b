# ------------------------------------------------------------------------------
# floorplan.tcl  Tie cells and clock cells ahead of the floorplan
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Each SRAM has some 250 tied pins. Neighbouring pins of one SRAM share a tie
# cell, eight at most, and every other tied pin gets a tie cell of its own.
# The shared nets are kept whole, or repair gives each pin its own tie again.
set block     [ord::get_db_block]
set tie_group 8
set tie_count 0
set tie_nets  {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} {
            lappend tie_nets [list $net $iterm]
        }
    }
}

proc pin_x {iterm} {
    set box [[$iterm getMTerm] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

foreach entry $tie_nets {
    lassign $entry net driver
    set master [[$driver getInst] getMaster]
    set output [[$driver getMTerm] getName]
    set groups {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend groups [$inst getName] $iterm
        } else {
            dict set groups "cell [$inst getName] [[$iterm getMTerm] getName]" [list $iterm]
        }
    }
    dict for {owner loads} $groups {
        set loads [lsort -command {apply {{a b} {expr {[pin_x $a] - [pin_x $b]}}}} $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $tie_group} {
            incr tie_count
            set tie  [odb::dbInst_create $block $master "tie_cell_$tie_count"]
            set wire [odb::dbNet_create $block "tie_net_$tie_count"]
            [$tie findITerm $output] connect $wire
            foreach iterm [lrange $loads $first [expr {$first + $tie_group - 1}]] {
                $iterm disconnect
                $iterm connect $wire
            }
            if {[string match "cell *" $owner]} continue
            $wire setDoNotTouch 1
        }
    }
    set old [$driver getInst]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
}
puts "floorplan: [llength $tie_nets] tie nets shared out to $tie_count tie cells"

# ------------------------------------------------------------------------------
# Clock cells
# ------------------------------------------------------------------------------

# Clock muxes, root buffer and clock gates are one-cell wrappers whose cells
# the tree is built around, so neither buffer removal nor repair may touch them.
set clock_cells [get_cells -quiet u_clkrst/*/u_cell]
if {[llength $clock_cells] == 0} {
    error "floorplan: no clock cells under u_clkrst"
}
set_dont_touch $clock_cells
puts "floorplan: [llength $clock_cells] clock cells kept"
