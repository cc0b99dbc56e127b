# ------------------------------------------------------------------------------
# functional_place.tcl  Patch and placement on a routed layout with spares
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

# Layers and modes as at the global route
source $::env(FLOW_SCRIPTS)/global_route.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(REPORTS_DIR)

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Database names escape the slashes and brackets of the synthesized names.
proc database_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne $::antenna_master} {
            incr loads
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set antenna_master [$db findMaster sg13g2_antennanp]
set scan_master    [$db findMaster $::env(SCAN_CELL)]

remove_fillers

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set touched {}

# ------------------------------------------------------------------------------
# Patch from the new netlist
# ------------------------------------------------------------------------------

proc patch_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        old {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                error "functional_place: no net [lindex $args 0] in the layout"
            }
        }
        eco {
            set name [lindex $args 0]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                dict set ::created_nets $name 1
            } elseif {![dict exists $::created_nets $name]} {
                error "functional_place: new net $name is already in the layout"
            }
        }
        flop {
            lassign $args key pin
            set name [database_name $key]
            if {$pin eq "Q_N"} {
                append name _n
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
    }
    dict set ::touched [$net getName] 1
    return $net
}

set new_cells    {}
set new_flops    {}
set created_nets {}
set old_nets     {}
set renamed      {}
set detached     0
set input [open $::env(ECO_PATCH) r]
while {[gets $input line] >= 0} {
    if {[string match #* $line]} continue
    switch [lindex $line 0] {
        rename {
            # A register that the patch drops is taken over by a new one of
            # the same cell, clock and reset. It keeps its place, clock leaf
            # and chain position, and takes the new register's name and that
            # of its output net.
            lassign $line - old_name new_name old_net new_net
            set inst [$block findInst $old_name]
            if {$inst eq "NULL" || [$block findInst $new_name] ne "NULL"} {
                error "functional_place: register $old_name can't be renamed $new_name"
            }
            $inst rename $new_name
            dict set start_cells $new_name [dict get $start_cells $old_name]
            dict unset start_cells $old_name
            set net [$block findNet $old_net]
            if {$net ne "NULL" && [$block findNet $new_net] eq "NULL"} {
                $net rename $new_net
            }
            lappend renamed [list $old_name $new_name]
        }
        detach {
            # The old driver of a change point is parked on a net of its own,
            # which the sweep then removes with it.
            lassign $line - driver pin
            set iterm [[$block findInst $driver] findITerm $pin]
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
            set parked [odb::dbNet_create $block eco_detached_[incr detached]]
            $iterm connect $parked
            lappend old_nets $parked
        }
        cell {
            lassign $line - name master_name x y
            if {[$block findInst $name] ne "NULL"} {
                error "functional_place: new cell $name is already in the layout"
            }
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
            lappend new_cells $inst
        }
        pin {
            lassign $line - name pin kind
            [[$block findInst $name] findITerm $pin] connect [patch_net $kind {*}[lrange $line 4 end]]
        }
        flop {
            lassign $line - key synth_name x y
            set inst [odb::dbInst_create $block $scan_master [database_name $synth_name]]
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
            dict set new_flops $key $inst
            lappend new_cells $inst
        }
        flop_pin {
            lassign $line - key pin kind
            [[dict get $new_flops $key] findITerm $pin] connect [patch_net $kind {*}[lrange $line 4 end]]
        }
        reconnect {
            lassign $line - instance pin kind
            set iterm [[$block findInst $instance] findITerm $pin]
            lappend old_nets [$iterm getNet]
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
            $iterm connect [patch_net $kind {*}[lrange $line 4 end]]
        }
        default {
            error "functional_place: unknown edit [lindex $line 0]"
        }
    }
}
close $input
puts "functional_place: [llength $new_cells] cells from the patch, $detached old drivers detached, [expr {[llength $old_nets] - $detached}] pins moved"

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# Gates that the patch left without loads are removed, back to the registers,
# with their antenna diodes and the nets that they drove.
set swept {}
set worklist [lmap net $old_nets {$net getName}]
while {[llength $worklist]} {
    set net [$block findNet [lindex $worklist 0]]
    set worklist [lrange $worklist 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [net_loads $net] > 0} continue
    set driver [net_driver $net]
    if {$driver eq "" || [$driver isDoNotTouch]} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net eq "NULL" || [$iterm isOutputSignal] || [$input_net getSigType] in {POWER GROUND}} continue
        lappend worklist [$input_net getName]
        dict set touched [$input_net getName] 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq $antenna_master} {
            lappend swept [list [$inst getName] [$antenna_master getName]]
            odb::dbInst_destroy $inst
        }
    }
    lappend swept [list [$driver getName] [$master getName]]
    dict unset touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "functional_place: [llength $swept] dead cells removed"

# ------------------------------------------------------------------------------
# Placement with the start cells locked
# ------------------------------------------------------------------------------

# Only new cells move, so each start cell keeps its place and its wiring. The
# new cells are placed before the new flops are hooked up, which goes by
# distance, and again after the repair.
proc place_new_cells {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $::start_cells $name]
        }
    }
    check_placement -verbose
}

place_new_cells

# ------------------------------------------------------------------------------
# New flops on the clock tree and the scan chains
# ------------------------------------------------------------------------------

# Each new flop is stitched in ahead of a nearby clk_core register whose
# chain predecessor is a clk_core register too, so no chain changes branch or
# end, and is clocked from a clk_core leaf within 60 um (nine in ten of the
# tree's own leaves reach no farther) with room under the fanout limit of 8.
# In trofa_fsync8 many aligner registers sit behind bank clock gates, whose
# branches a new register must not take, so a leaf counts only where no
# more clock gates stand above it than above any other leaf of the aligner
# (the core clock gate alone). The flops are hooked up ahead of the repair,
# so that their paths are timed there.
proc distance {a b} {
    lassign [$a getOrigin] ax ay
    lassign [$b getOrigin] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set aligner_flops {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {![regexp {^u_aligner/} $name] || [$inst getMaster] ne $scan_master} continue
    if {[lsearch -exact [dict values $new_flops] $inst] >= 0} continue
    lappend aligner_flops $inst
}

# Clock gates above a clock net, through buffers, inverters and gates
proc gates_above {net} {
    set gates 0
    while {[set driver [net_driver $net]] ne ""} {
        set master [[$driver getMaster] getName]
        if {[regexp {lgcp} $master]} {
            incr gates
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {_(inv|buf)_[0-9]+$} $master]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            break
        }
    }
    return $gates
}

# Leaves of the aligner's registers, by net, with their drivers
set leaf_gates {}
foreach inst $aligner_flops {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_gates [$net getName]]} {
        dict set leaf_gates [$net getName] [gates_above $net]
    }
}
set fewest_gates [tcl::mathfunc::min {*}[dict values $leaf_gates]]
set leaf_drivers {}
dict for {name gates} $leaf_gates {
    if {$gates == $fewest_gates} {
        dict set leaf_drivers $name [net_driver [$block findNet $name]]
    }
}
puts "functional_place: [dict size $leaf_drivers] of [dict size $leaf_gates] aligner leaves behind $fewest_gates clock gate(s)"
set leaf_reach [ord::microns_to_dbu 60]
set unclocked  {}

set taken_links {}
dict for {key flop} $new_flops {
    set by_distance [lsort -integer -index 0 [lmap inst $aligner_flops {list [distance $inst $flop] $inst}]]

    # Chain position and scan enable
    set next ""
    set previous ""
    foreach entry $by_distance {
        set candidate [lindex $entry 1]
        if {[dict exists $taken_links [$candidate getName]]} continue
        set scan_net [[$candidate findITerm SCD] getNet]
        set enable_net [[$candidate findITerm SCE] getNet]
        set driver [net_driver $scan_net]
        if {$driver eq "" || [$driver getMaster] ne $scan_master} continue
        if {![regexp {^u_aligner/} [plain_name [$driver getName]]]} continue
        if {[net_loads $enable_net] >= 8} continue
        set previous $driver
        set next $candidate
        break
    }
    if {$next eq ""} {
        error "functional_place: no chain position for $key"
    }
    dict set taken_links [$next getName] 1

    # Clock leaf, the chain predecessor's where it has room and is near, so
    # that the new link sees no skew and the link after it the skew that it had
    set clock_net ""
    set nearby [lsort -integer -index 0 [lmap net [dict keys $leaf_drivers] {
        list [distance [dict get $leaf_drivers $net] $flop] $net
    }]]
    set ordered [list [[[$previous findITerm CLK] getNet] getName] [[[$next findITerm CLK] getNet] getName]]
    foreach entry $nearby {
        if {[lindex $entry 0] <= $leaf_reach} {
            lappend ordered [lindex $entry 1]
        }
    }
    foreach name $ordered {
        if {![dict exists $leaf_drivers $name]} continue
        set net [$block findNet $name]
        if {[distance [dict get $leaf_drivers $name] $flop] <= $leaf_reach && [net_loads $net] < 8} {
            set clock_net $net
            break
        }
    }
    if {$clock_net eq ""} {
        lappend unclocked $flop
    } else {
        [$flop findITerm CLK] connect $clock_net
        dict set touched [$clock_net getName] 1
        puts "functional_place: $key clocked from [$clock_net getName]"
    }

    set scan_iterm [$next findITerm SCD]
    set scan_net [$scan_iterm getNet]
    [$flop findITerm SCD] connect $scan_net
    [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
    $scan_iterm disconnect
    $scan_iterm connect [[$flop findITerm Q] getNet]
    foreach net [list $scan_net [[$next findITerm SCE] getNet]] {
        dict set touched [$net getName] 1
    }
    puts "functional_place: $key chained ahead of [plain_name [$next getName]]"
}

# Flops with no leaf in reach are clocked from new leaves, one for up to
# eight flops near each other. A new leaf is the same inverter as the nearest
# leaf whose parent net has room, and hangs on that parent, so it sits at the
# same depth of the tree.
set leaf_count 0
while {[llength $unclocked]} {
    set seed [lindex $unclocked 0]
    set group {}
    foreach entry [lrange [lsort -integer -index 0 [lmap flop $unclocked {list [distance $flop $seed] $flop}]] 0 7] {
        if {[lindex $entry 0] <= 2 * $leaf_reach} {
            lappend group [lindex $entry 1]
        }
    }
    set remaining {}
    foreach flop $unclocked {
        if {[lsearch -exact $group $flop] < 0} {
            lappend remaining $flop
        }
    }
    set unclocked $remaining
    set center_x 0
    set center_y 0
    foreach flop $group {
        lassign [$flop getOrigin] x y
        incr center_x $x
        incr center_y $y
    }
    set center_x [expr {$center_x / [llength $group]}]
    set center_y [expr {$center_y / [llength $group]}]

    set sibling ""
    foreach entry [lsort -integer -index 0 [lmap net [dict keys $leaf_drivers] {
        lassign [[dict get $leaf_drivers $net] getOrigin] x y
        list [expr {abs($x - $center_x) + abs($y - $center_y)}] $net
    }]] {
        set driver [dict get $leaf_drivers [lindex $entry 1]]
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set parent [$iterm getNet]
            }
        }
        if {[net_loads $parent] < 8} {
            set sibling $driver
            break
        }
    }
    if {$sibling eq ""} {
        error "functional_place: no clk_core parent with room for a new leaf"
    }
    while {[$block findInst clkbuf_eco_leaf_[incr leaf_count]] ne "NULL"} {}
    set master [$sibling getMaster]
    set leaf [odb::dbInst_create $block $master clkbuf_eco_leaf_$leaf_count]
    $leaf setLocation $center_x $center_y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clknet_eco_leaf_$leaf_count]
    $leaf_net setSigType CLOCK
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $leaf_net
        }
    }
    foreach flop $group {
        [$flop findITerm CLK] connect $leaf_net
    }
    dict set touched [$parent getName] 1
    dict set touched [$leaf_net getName] 1
    lappend new_cells $leaf
    puts "functional_place: [$leaf getName] ([$master getName]) on [$parent getName] clocks [llength $group] flops"
}

global_connect

# ------------------------------------------------------------------------------
# Timing of the new cones
# ------------------------------------------------------------------------------

# The copied cones come at synthesis sizes, and the read-steering loop runs
# through them, so they are repaired on placement parasitics ahead of the
# route with a margin for the routed wires, in both modes.
# Start cells and the nets between them are held meanwhile, so that the
# repair acts on the new cells and their nets alone. The start cells are also
# locked, since the repair otherwise moves held cells off sagging rails.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_PLACE_SETUP_MARGIN)
foreach object $held {
    $object setDoNotTouch 0
}

place_new_cells

# ------------------------------------------------------------------------------
# Spare wiring
# ------------------------------------------------------------------------------

# The spare clusters and the wiring of earlier metal-only changes stay, and
# the route step rewires every touched net whole, so a patch that reaches a
# net on a spare cell is refused, unless the level frees that net.
set freed_nets {}
if {[info exists ::env(ECO_FREED_NETS)]} {
    set freed_nets $::env(ECO_FREED_NETS)
}
foreach name [dict keys $touched] {
    if {$name in $freed_nets} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} {
            error "functional_place: the patch touches $name, which is wired to [[$iterm getInst] getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

set output [open $reports/eco_swept.txt w]
foreach entry $swept {
    puts $output [join $entry " "]
}
close $output

set output [open $reports/eco_renamed.txt w]
foreach entry $renamed {
    puts $output [join $entry " "]
}
close $output

# The route step reads which nets to route anew from this list.
set output [open $reports/eco_rerouted_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $output $name
    }
}
close $output

write_db $::env(RESULTS_DIR)/eco_placed.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/eco_placed.sdc
