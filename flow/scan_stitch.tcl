# ------------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location after global placement
# ------------------------------------------------------------------------------

set block        [ord::get_db_block]
set db           [ord::get_db]
set chain_count  8
set scan_family  "^[regsub {_\d+$} $::env(SCAN_CELL) {}]_\\d+$"
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set port_master  [$db findMaster sg13g2_buf_4]
# Every chain runs pclk, clk_div4, clk_div2 and then clk_core registers, so
# that it ends on a clk_core register: scan_out is timed on clk_core in func.
set branches     {pclk clk_div4 clk_div2 clk_core}
set ::branch_roots {
    u_clkrst/u_icg_core/u_cell  clk_core
    u_clkrst/u_icg_div2/u_cell  clk_div2
    u_clkrst/u_icg_div4/u_cell  clk_div4
    u_clkrst/u_pclk_mux/u_cell  pclk
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# The branch of a register: its clock net is followed back through buffers
# and bank clock gates to one of the branch gates or the pclk mux.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set name [plain_name $driver]
        if {[dict exists $::branch_roots $name]} {
            return [dict get $::branch_roots $name]
        }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {![regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    error "scan_stitch: no clock branch found for [plain_name $inst]"
}

# The clock net ahead of a bank clock gate. A lockup latch takes it, because
# the gate already drives as many flops as it may, and in shift the gate is
# open, so the latch closes no later than the gated flop launches.
proc ungated_clock {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" &&
                ![dict exists $::branch_roots [plain_name $driver]]} {
                return [[$driver findITerm CLK] getNet]
            }
        }
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst point} {
    lassign $point x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Registers by branch
# ------------------------------------------------------------------------------

# Timing-driven placement may have sized scan flops up, so every size of the
# scan cell counts. A synchronizer's two stages stay together, first stage
# first, so that the first stage feeds its own second stage and nothing else.
# Synchronizers inside a generate loop are named g_lane[c].u_sync_*, after a
# dot rather than a slash.
set units {}
foreach branch $branches {
    dict set units $branch {}
}
set pairs {}
foreach inst [$block getInsts] {
    if {![regexp $scan_family [[$inst getMaster] getName]]} continue
    set name [plain_name $inst]
    if {[regexp {^(.*[/.]u_(?:sync|rstsync)_[^/]*)/u_stage([12])$} $name -> owner stage]} {
        dict set pairs $owner $stage $inst
        continue
    }
    dict lappend units [clock_branch $inst] [list $inst]
}
dict for {owner stages} $pairs {
    if {![dict exists $stages 1] || ![dict exists $stages 2]} {
        error "scan_stitch: synchronizer $owner has one scan stage"
    }
    set first [dict get $stages 1]
    dict lappend units [clock_branch $first] [list $first [dict get $stages 2]]
}

# ------------------------------------------------------------------------------
# Order along a serpentine
# ------------------------------------------------------------------------------

# Each branch is ordered along bands that run east and west in turn, with the
# band height that gives the shortest path through evenly spread registers.
# The chains then take consecutive pieces, so each covers one strip of the die.
set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy]}]
set order       {}
foreach branch $branches {
    set list [dict get $units $branch]
    set count [llength $list]
    if {$count == 0} continue
    set band [expr {max([ord::microns_to_dbu 20], min([ord::microns_to_dbu 200], int(sqrt(3.0 * $core_area / $count))))}]
    set keyed {}
    foreach unit $list {
        lassign [center [lindex $unit 0]] x y
        set row [expr {($y - [$core yMin]) / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    dict set order $branch [lmap entry $sorted {lindex $entry 2}]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Every chain takes one piece of each branch. The spare registers of a branch
# go to the chains that are shortest so far, so lengths differ by a register
# or two at most.
set lengths [lrepeat $chain_count 0]
set chains  [lrepeat $chain_count {}]
set reverse 0
foreach branch $branches {
    if {![dict exists $order $branch]} continue
    set list  [dict get $order $branch]
    set flops 0
    foreach unit $list {
        incr flops [llength $unit]
    }
    set shortest [lsort -integer -indices $lengths]
    set share    [lrepeat $chain_count [expr {$flops / $chain_count}]]
    foreach chain [lrange $shortest 0 [expr {$flops % $chain_count - 1}]] {
        lset share $chain [expr {[lindex $share $chain] + 1}]
    }
    set position 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set piece {}
        set taken 0
        while {$position < [llength $list] && ($taken < [lindex $share $chain] || $chain == $chain_count - 1)} {
            set unit [lindex $list $position]
            lappend piece $unit
            incr taken [llength $unit]
            incr position
        }
        if {$reverse} {
            set piece [lreverse $piece]
        }
        set flat {}
        foreach unit $piece {
            lappend flat {*}$unit
        }
        lset chains $chain [concat [lindex $chains $chain] [list [list $branch $flat]]]
        lset lengths $chain [expr {[lindex $lengths $chain] + $taken}]
    }
    set reverse [expr {!$reverse}]
}

# No chain may end on a synchronizer, whose stages must feed only each other,
# nor on a capture register, which loads unknown SRAM data after reset: the
# last other register of the chain's last piece moves to its end.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pieces [lindex $chains $chain]
    lassign [lindex $pieces end] branch flops
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set name [plain_name [lindex $flops $index]]
        if {![regexp {[/.]u_(sync|rstsync)_[^/]*/u_stage[12]$|/capture_data} $name]} break
    }
    if {$index < 0} {
        error "scan_stitch: chain $chain ends in synchronizers only"
    }
    set last  [lindex $flops $index]
    set flops [linsert [lreplace $flops $index $index] end $last]
    lset pieces end [list $branch $flops]
    lset chains $chain $pieces
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }

    # Chain input through a port buffer, which repair must keep
    set in_net [$scan_in getNet]
    set buffer [odb::dbInst_create $block $port_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$buffer findITerm X] connect $previous_net
    set pin [$scan_in getBBox]
    place_near $buffer [list [$pin xMin] [expr {[$pin yMax] + [ord::microns_to_dbu 4]}]]
    $buffer setDoNotTouch 1

    set previous_flop ""
    set previous_branch ""
    set lockups 0
    set position 0
    foreach piece [lindex $chains $chain] {
        lassign $piece branch flops
        foreach flop $flops {
            # A lockup latch, open while the launching branch's clock is low,
            # holds the data for half a cycle where the chain changes branch.
            if {$previous_branch ne "" && $branch ne $previous_branch} {
                set name "scan_lockup_${chain}_[incr lockups]"
                set latch [odb::dbInst_create $block $latch_master $name]
                set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
                set high  [odb::dbNet_create $block "${name}_reset_n"]
                [$tie findITerm L_HI] connect $high
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm D] connect $previous_net
                [$latch findITerm GATE_N] connect [ungated_clock [[$previous_flop findITerm CLK] getNet]]
                set previous_net [odb::dbNet_create $block "${name}_out"]
                [$latch findITerm Q] connect $previous_net
                place_near $latch [center $previous_flop]
                place_near $tie   [center $previous_flop]
                incr latch_count
            }
            set scan_data [$flop findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous_net
            set previous_net    [output_net $flop Q "scan_chain_${chain}_[incr position]"]
            set previous_flop   $flop
            set previous_branch $branch
        }
    }

    # Chain output through a port buffer in place of the RTL's tie
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
            error "scan_stitch: scan_out\[$chain\] is driven by [plain_name $inst], not a tie cell"
        }
        odb::dbInst_destroy $inst
    }
    set buffer [odb::dbInst_create $block $port_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net
    set pin [$scan_out getBBox]
    place_near $buffer [list [$pin xMin] [expr {[$pin yMax] + [ord::microns_to_dbu 4]}]]
    $buffer setDoNotTouch 1
}

# New cells
global_connect
puts "scan_stitch: $chain_count chains of [join $lengths {, }] registers, $latch_count lockup latches"
