# ------------------------------------------------------------------------------
# functional_eco.tcl  Patch, spare cells and placement on the routed layout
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
                error "functional_eco: no net [lindex $args 0] in the layout"
            }
        }
        eco {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $args 0]]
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

set new_cells   {}
set new_flops   {}
set old_nets    {}
set detached    0
set input [open $::env(ECO_PATCH) r]
while {[gets $input line] >= 0} {
    if {[string match #* $line]} continue
    switch [lindex $line 0] {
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
            error "functional_eco: unknown edit [lindex $line 0]"
        }
    }
}
close $input
puts "functional_eco: [llength $new_cells] cells from the patch, $detached old drivers detached, [expr {[llength $old_nets] - $detached}] pins moved"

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
puts "functional_eco: [llength $swept] dead cells removed"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set before_spares [llength [$block getInsts]]
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Timing of the new cones
# ------------------------------------------------------------------------------

# The copied cones come at synthesis sizes, and the read-steering loop runs
# through them, so they are repaired on placement parasitics ahead of the
# route with a margin for the routed wires, in both modes.
# Start cells and the nets between them are held meanwhile, so that the
# repair acts on the new cells and their nets alone.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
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

# ------------------------------------------------------------------------------
# Placement with the start cells locked
# ------------------------------------------------------------------------------

# Only new cells move, so each start cell keeps its place and its wiring.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [dict get $start_cells $name]
    }
}
check_placement -verbose

# ------------------------------------------------------------------------------
# New flops on the clock tree and the scan chains
# ------------------------------------------------------------------------------

# Each new flop is clocked from a clk_core leaf with room under the fanout
# limit of 8, and is stitched in ahead of a nearby clk_core register whose
# chain predecessor is a clk_core register too, so no chain changes branch or
# end. The registers of the aligner are all on clk_core.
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

set taken_links {}
dict for {key flop} $new_flops {
    set by_distance [lsort -integer -index 0 [lmap inst $aligner_flops {list [distance $inst $flop] $inst}]]

    # Clock leaf
    set clock_net ""
    foreach entry $by_distance {
        set net [[[lindex $entry 1] findITerm CLK] getNet]
        if {[net_loads $net] < 8} {
            set clock_net $net
            break
        }
    }
    if {$clock_net eq ""} {
        error "functional_eco: no clk_core leaf with room for $key"
    }
    [$flop findITerm CLK] connect $clock_net
    dict set touched [$clock_net getName] 1

    # Chain position and scan enable
    set next ""
    foreach entry $by_distance {
        set candidate [lindex $entry 1]
        if {[dict exists $taken_links [$candidate getName]]} continue
        set scan_net [[$candidate findITerm SCD] getNet]
        set enable_net [[$candidate findITerm SCE] getNet]
        set previous [net_driver $scan_net]
        if {$previous eq "" || [$previous getMaster] ne $scan_master} continue
        if {![regexp {^u_aligner/} [plain_name [$previous getName]]]} continue
        if {[net_loads $enable_net] >= 8} continue
        set next $candidate
        break
    }
    if {$next eq ""} {
        error "functional_eco: no chain position for $key"
    }
    dict set taken_links [$next getName] 1
    set scan_iterm [$next findITerm SCD]
    set scan_net [$scan_iterm getNet]
    [$flop findITerm SCD] connect $scan_net
    [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
    $scan_iterm disconnect
    $scan_iterm connect [[$flop findITerm Q] getNet]
    foreach net [list $scan_net [[$next findITerm SCE] getNet]] {
        dict set touched [$net getName] 1
    }
    puts "functional_eco: $key clocked from [$clock_net getName], chained ahead of [plain_name [$next getName]]"
}

global_connect

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

set output [open $reports/eco_swept.txt w]
foreach entry $swept {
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
