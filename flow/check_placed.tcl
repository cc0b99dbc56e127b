# ------------------------------------------------------------------------------
# check_placed.tcl  Constraints, macros and supplies of a placed stage
# ------------------------------------------------------------------------------

read_db $::env(FLOW_ODB)
foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty $lib
}
set faults {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The committed SDC is read again, since the flow's own copy drops any
# command whose objects were not found.
utl::teeStringBegin
read_sdc constraints/func.sdc
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[regexp {not found|matches no|empty} $line]} {
        lappend faults "sdc: $line"
    }
}

# Ports missing an input delay are left to sign-off: the asynchronous resets
# carry a bound instead, and scan_clk is idle in this mode.
utl::teeStringBegin
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
if {[string trim $messages] ne ""} {
    lappend faults "check_setup: [string trim $messages]"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend faults "macro $name: status [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name: outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name: off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macro [$first getName]: overlaps [$second getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
    }
}
# Cells are not on their rows before detailed placement, so the grid is
# checked as at the floorplan, with the SRAM supply pins.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
        lappend faults "supply: $net grid not connected ($result)"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach fault [lrange $faults 0 49] {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    error "check_placed: [llength $faults] faults"
}
puts "check_placed: [llength $macros] macros, constraints and supplies clean"
