# ------------------------------------------------------------------------------
# cts_repair.tcl  SRAM read clocks and repair behind the clock tree
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# SRAM read clocks
# ------------------------------------------------------------------------------

# An SRAM's read data must be captured by registers whose clock comes no
# earlier than its B_CLK, which the tree balances against them as one more
# sink, on a leaf of its own. Each B_CLK therefore moves up the tree to the
# first net of the same polarity that has room under the fanout limit of 8,
# and the leaf that it leaves behind is removed.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [expr {![$iterm isOutputSignal]}]
    }
    return $loads
}

set srams [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
set moved 0
foreach inst $srams {
    set clock_pin [$inst findITerm B_CLK]
    set leaf_net  [$clock_pin getNet]
    set net       $leaf_net
    set target    ""
    set inversions 0
    for {set level 0} {$level < 4} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
        incr inversions [string match sg13g2_inv_* [[$driver getMaster] getName]]
        set net [[$driver findITerm A] getNet]
        if {$inversions % 2 == 0 && [net_loads $net] < 8} {
            set target $net
            break
        }
    }
    if {$target eq ""} continue
    $clock_pin disconnect
    $clock_pin connect $target
    set leaf [net_driver $leaf_net]
    if {[net_loads $leaf_net] == 0} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
    incr moved
}
puts "cts_repair: $moved SRAM read clocks moved up the tree"

# ------------------------------------------------------------------------------
# Repair in both modes
# ------------------------------------------------------------------------------

# The constraints are read again once the tree stands, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
