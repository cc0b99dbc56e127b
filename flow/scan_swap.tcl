# ------------------------------------------------------------------------------
# scan_swap.tcl  Flops replaced by scan flops after the floorplan
# ------------------------------------------------------------------------------

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_enable [$block findNet scan_en]
if {$scan_master eq "NULL" || $scan_enable eq "NULL"} {
    error "scan_swap: no $::env(SCAN_CELL) or no scan_en net"
}

# Flops to swap
proc excluded {name} {
    set name [string map {\\ {}} $name]
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set flops {}
set kept  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_s?df} [$master getName]] || $master eq $scan_master} continue
    if {[excluded [$inst getName]]} {
        lappend kept [$inst getName]
    } else {
        lappend flops $inst
    }
}

# Swap, keeping the instance name and every connection
# The scan data pin takes the functional data net until the chains are
# stitched, so the flop computes the same whatever scan_en holds.
foreach inst $flops {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $nets D]
}

puts "scan_swap: [llength $flops] flops swapped to $::env(SCAN_CELL), [llength $kept] kept: [join $kept]"
