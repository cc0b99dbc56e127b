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

# ------------------------------------------------------------------------------
# SRAM read clock check
# ------------------------------------------------------------------------------

# The SRAM read binds setup, and a B_CLK that arrives after the clock of any
# of its lane's capture registers takes that difference off it, so the step
# stops there. Arrivals are the functional mode's, at placement estimates.
set_mode func
set late_reads {}
foreach pin [get_pins -hierarchical */u_macro/B_CLK] {
    set name [get_full_name $pin]
    if {![regexp {g_lane\[(\d+)\]} $name -> lane]} continue
    set read_clock [get_property $pin arrival_max_rise]
    set captures [lmap capture [get_pins -quiet "u_aligner/capture_data\\\[$lane\\\]*/CLK"] {
        get_property $capture arrival_max_rise
    }]
    if {![llength $captures]} {
        error "cts_repair: no capture registers of lane $lane"
    }
    set earliest [tcl::mathfunc::min {*}$captures]
    puts [format "cts_repair: lane %d B_CLK at %.3f ns, its %d capture clocks from %.3f ns" \
        $lane $read_clock [llength $captures] $earliest]
    if {$read_clock > $earliest} {
        lappend late_reads $lane
    }
}
if {[llength $late_reads]} {
    error "cts_repair: B_CLK after its capture clocks in lanes [join $late_reads {, }]"
}
