# ------------------------------------------------------------------------------
# metal_eco.tcl  Spare-gate edit of the holding register's load
# ------------------------------------------------------------------------------

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

proc plain {name} {
    string map {\\ {}} $name
}

proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

proc is_output {iterm} {
    expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[is_output $iterm] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[is_output $iterm]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------------------
# Holding register and its load enable
# ------------------------------------------------------------------------------

# The holding register keeps its RTL names. Its load reaches each flop at
# the data input (a multiplexer in trofa_fsync) or at the gate input of its
# bank clock gate (trofa_fsync8).
set holding {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regs/cfg_(enable|frame_len|threshold)\[} [plain [$inst getName]]]} {
        lappend holding $inst
    }
}
if {[llength $holding] == 0} {
    error "metal_eco: no holding register u_regs/cfg_*"
}

# Nets in the fan-in of each holding flop, within a few cells, stopping at
# flops and leaving out scan and reset pins
proc fanin_nets {flop depth} {
    set nets {}
    set front {}
    foreach pin {D CLK} {
        set net [[$flop findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend front [list $net $pin]
        }
    }
    for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
        set next {}
        foreach entry $front {
            lassign $entry net kind
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {$kind eq "CLK"} {
                # Clock pins lead only through the tree to a bank gate's enable
                if {$master eq "sg13g2_slgcp_1"} {
                    set gate [[$inst findITerm GATE] getNet]
                    dict set nets [$gate getName] $level
                    lappend next [list $gate D]
                } elseif {[is_repeater $inst]} {
                    lappend next [list [[$inst findITerm A] getNet] CLK]
                }
                continue
            }
            dict set nets [$net getName] $level
            if {[regexp {dfr|sdf|dll|slgcp|lgcp} $master]} continue
            foreach iterm [$inst getITerms] {
                if {[is_output $iterm] || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
                lappend next [list [$iterm getNet] D]
            }
        }
        set front $next
    }
    return $nets
}

set reach {}
set nearest {}
foreach flop $holding {
    dict for {name level} [fanin_nets $flop 12] {
        dict incr reach $name
        if {![dict exists $nearest $name] || [dict get $nearest $name] > $level} {
            dict set nearest $name $level
        }
    }
}

# The root is the net nearest the flops that reaches every one of them and
# is driven by a logic gate rather than a buffer or an inverter.
set root NULL
set best 1000
dict for {name count} $reach {
    if {$count != [llength $holding]} continue
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_repeater [$driver getInst]]} continue
    if {[dict get $nearest $name] < $best} {
        set best [dict get $nearest $name]
        set root $net
    }
}
if {$root eq "NULL"} {
    error "metal_eco: no logic net reaches every holding flop"
}
set root_driver [driver_of $root]
puts [format "metal_eco: load enable %s, driven by %s (%s), %d holding flops" \
    [$root getName] [[$root_driver getInst] getName] [master_of $root_driver] [llength $holding]]

# ------------------------------------------------------------------------------
# Loads of the holding register on the enable
# ------------------------------------------------------------------------------

# A load belongs to the holding register when all that it reaches through
# repeaters, and one or two gates after them, are holding flops or their
# bank gates. Any other load, such as the request logic, stays on the net.
set holding_names [lmap flop $holding {$flop getName}]

proc sinks_of {iterm depth} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {dfr|sdf|dll} $master]} {
        return [list [$inst getName]]
    }
    if {$master eq "sg13g2_slgcp_1"} {
        set sinks {}
        foreach load [[output_net $inst] getITerms] {
            if {[is_output $load]} continue
            lappend sinks {*}[sinks_of $load 4]
        }
        return $sinks
    }
    if {$depth == 0} {
        return [list "logic:[$inst getName]"]
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return {}
    }
    set sinks {}
    set next [expr {[is_repeater $inst] ? $depth : $depth - 1}]
    foreach load [$net getITerms] {
        if {[is_output $load]} continue
        lappend sinks {*}[sinks_of $load $next]
    }
    return $sinks
}

set moved {}
set kept {}
foreach load [$root getITerms] {
    if {[is_output $load]} continue
    set sinks [lsort -unique [sinks_of $load 2]]
    set inside [llength [lmap sink $sinks {expr {$sink in $holding_names ? 1 : [continue]}}]]
    if {$inside == [llength $sinks] && $inside > 0} {
        lappend moved $load
    } elseif {$inside == 0} {
        lappend kept $load
    } else {
        error "metal_eco: [[$load getInst] getName]/[[$load getMTerm] getName] reaches holding flops and others"
    }
}
if {[llength $moved] == 0} {
    error "metal_eco: no load of [$root getName] belongs to the holding register"
}
foreach load $moved {
    puts "metal_eco: holding-register load [[$load getInst] getName]/[[$load getMTerm] getName] ([master_of $load])"
}
foreach load $kept {
    puts "metal_eco: load kept on the enable [[$load getInst] getName]/[[$load getMTerm] getName] ([master_of $load])"
}

# ------------------------------------------------------------------------------
# Reset leaf and spare
# ------------------------------------------------------------------------------

# The qualifier is the register file's reset from the leaf that clears the
# request, so the holding register stops with the request's clear. A leaf
# already at the library's fanout limit of 8 gives the branch to the net
# that drives its buffer, which switches earlier still.
set request NULL
foreach inst [$block getInsts] {
    if {[regexp {^u_regs/cfg_req\$} [plain [$inst getName]]]} {
        set request $inst
    }
}
if {$request eq "NULL"} {
    error "metal_eco: no request flop u_regs/cfg_req"
}
set fanout_limit 8
set reset [[$request findITerm RESET_B] getNet]
while {[llength [$reset getITerms]] - 1 >= $fanout_limit} {
    set buffer [[driver_of $reset] getInst]
    if {![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
        error "metal_eco: the reset net [$reset getName] is full and not driven by a buffer"
    }
    puts "metal_eco: reset net [$reset getName] has [expr {[llength [$reset getITerms]] - 1}] loads, taking its buffer's input"
    set reset [[$buffer findITerm A] getNet]
}
puts "metal_eco: reset net [$reset getName], driven by [[[driver_of $reset] getInst] getName]"

# The two-input AND is an a21o with its third input left tied low. The
# spare of the register-file cluster nearest the pins that it joins is used.
set targets [list [centre $root_driver]]
foreach load $moved {
    lappend targets [centre $load]
}
set spare NULL
set spare_cost 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_registers_\d+$} [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_a21o_1"} continue
    set free 1
    foreach pin {A1 A2 B1} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [master_of [driver_of $net]] ne "sg13g2_tielo"} {
            set free 0
        }
    }
    if {!$free} continue
    set place [centre [$inst findITerm X]]
    set reset_near [lindex [lsort -integer [lmap iterm [$reset getITerms] {distance $place [centre $iterm]}]] 0]
    set cost $reset_near
    foreach target $targets {
        set cost [expr {$cost + [distance $place $target]}]
    }
    if {$spare eq "NULL" || $cost < $spare_cost} {
        set spare $inst
        set spare_cost $cost
    }
}
if {$spare eq "NULL"} {
    error "metal_eco: no free sg13g2_a21o_1 in the register-file spare cluster"
}
lassign [$spare getOrigin] spare_x spare_y
puts [format "metal_eco: spare %s at (%.2f %.2f) um" [$spare getName] \
    [ord::dbu_to_microns $spare_x] [ord::dbu_to_microns $spare_y]]

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Pin shapes that leave their nets, where the old wires are cut
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set rect [$box getBox]
            $transform apply $rect
            lappend shapes "[$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
    }
    return $shapes
}

# The enable net keeps its wires to the holding register's loads and takes
# the spare as its driver. Its old driver and the loads that keep the
# unqualified enable move to a new net with the spare's first input.
set leaving [list $root_driver {*}$kept]
set cuts {}
foreach iterm $leaving {
    foreach shape [pin_shapes $iterm] {
        lappend cuts "cut [$root getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] $shape"
    }
}

set tie_nets {}
foreach pin {A1 A2} {
    foreach shape [pin_shapes [$spare findITerm $pin]] {
        lappend cuts "cut [[[$spare findITerm $pin] getNet] getName] [$spare getName] $pin $shape"
    }
    set net [[$spare findITerm $pin] getNet]
    if {[$net getName] ni $tie_nets} {
        lappend tie_nets [$net getName]
    }
}

set ready_net_name eco_update_ready
if {[$block findNet $ready_net_name] ne "NULL"} {
    error "metal_eco: net $ready_net_name exists already"
}
set ready_net [odb::dbNet_create $block $ready_net_name]

$spare setDoNotTouch 0
[$spare findITerm A1] disconnect
[$spare findITerm A2] disconnect
foreach iterm $leaving {
    $iterm disconnect
    $iterm connect $ready_net
}
[$spare findITerm A1] connect $ready_net
[$spare findITerm A2] connect $reset
[$spare findITerm X] connect $root
$spare setDoNotTouch 1

# The enable and the tie nets keep their wires and lose only the vias onto
# the pins that left them, so their other shapes stay on every layer. The
# enable and the reset leaf get a branch to the spare, and the new net of
# the unqualified enable is routed whole.
set changes [open $::env(ECO_CHANGES) w]
puts $changes "spare [$spare getName] [[$spare getMaster] getName] [ord::dbu_to_microns $spare_x] [ord::dbu_to_microns $spare_y]"
foreach name [list [$root getName] {*}$tie_nets] {
    puts $changes "cut_net $name"
}
puts $changes "route $ready_net_name"
puts $changes "branch [$root getName] [$spare getName] X"
puts $changes "branch [$reset getName] [$spare getName] A2"
foreach iterm $leaving {
    puts $changes "moved [[$iterm getInst] getName] [[$iterm getMTerm] getName] $ready_net_name"
}
foreach line $cuts {
    puts $changes $line
}
close $changes

write_db $::env(ECO_PATCHED_ODB)
write_def $::env(ECO_PATCHED_DEF)
puts "metal_eco: [expr {3 + [llength $tie_nets]}] nets changed"
