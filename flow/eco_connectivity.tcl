# ------------------------------------------------------------------------------
# eco_connectivity.tcl  Cells, places and nets of a layout, as text
# ------------------------------------------------------------------------------

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set output [open $::env(CONNECTIVITY) w]

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $output [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
}

# One line a cell: name, master, origin, then pin and net pairs
foreach inst [$block getInsts] {
    set line [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend line [[$iterm getMTerm] getName] [$net getName]
    }
    puts $output $line
}
close $output
