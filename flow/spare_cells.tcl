# ------------------------------------------------------------------------------
# spare_cells.tcl  Spare gate clusters for metal-only changes
# ------------------------------------------------------------------------------

set block       [ord::get_db_block]
set db          [ord::get_db]
set tie_master  [$db findMaster sg13g2_tielo]
set tie_fanout  8

# Gates only: a spare flop would sit on no scan chain and get no scan clock.
set spare_mix {
    sg13g2_inv_1    4
    sg13g2_buf_1    3
    sg13g2_nand2_1  4
    sg13g2_nor2_1   3
    sg13g2_xor2_1   2
    sg13g2_mux2_1   2
    sg13g2_a21o_1   2
}

# ------------------------------------------------------------------------------
# Cluster places
# ------------------------------------------------------------------------------

# Each lane gets two clusters, at the centres of the west and east halves of
# its cells, so that no register in a long channel is far from one. The
# aligner, which spans the height of the core, gets one in its south and one
# in its north half, and the register file and the clock split one each.
proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        lassign $point px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set unit_points {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
        set unit lane_$lane
    } elseif {[regexp {^u_aligner/} $name]} {
        set unit aligner
    } elseif {[regexp {^u_regs/} $name]} {
        set unit registers
    } else {
        continue
    }
    dict lappend unit_points $unit [$inst getOrigin]
}

set clusters {}
dict for {unit points} $unit_points {
    if {[string match lane_* $unit]} {
        set sorted [lsort -integer -index 0 $points]
        set half   [expr {[llength $sorted] / 2}]
        dict set clusters ${unit}_west [centroid [lrange $sorted 0 [expr {$half - 1}]]]
        dict set clusters ${unit}_east [centroid [lrange $sorted $half end]]
    } elseif {$unit eq "aligner"} {
        set sorted [lsort -integer -index 1 $points]
        set half   [expr {[llength $sorted] / 2}]
        dict set clusters ${unit}_south [centroid [lrange $sorted 0 [expr {$half - 1}]]]
        dict set clusters ${unit}_north [centroid [lrange $sorted $half end]]
    } else {
        dict set clusters $unit [centroid $points]
    }
}
set split_gate ""
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "u_clkrst/u_icg_core/u_cell"} {
        set split_gate $inst
    }
}
if {$split_gate eq ""} {
    error "spare_cells: no clock split gate u_clkrst/u_icg_core/u_cell"
}
dict set clusters clock_split [$split_gate getOrigin]

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# The cells of a cluster start in a small grid around its place, and the
# detailed placement that follows spreads them into free sites. Their inputs
# share tie cells, at most eight inputs on each.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set step_x     [ord::microns_to_dbu 8]
set spare_count 0
set tie_count   0
set ties        {}
dict for {cluster point} $clusters {
    lassign $point center_x center_y
    set index 0
    set tie_net ""
    set tie_loads $tie_fanout
    foreach {master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        for {set copy 0} {$copy < $count} {incr copy} {
            set name  spare_${cluster}_[incr index]
            set inst  [odb::dbInst_create $block $master $name]
            set x [expr {$center_x + (($index % 6) - 3) * $step_x}]
            set y [expr {$center_y + (($index / 6) - 2) * $row_height}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                if {$tie_loads >= $tie_fanout} {
                    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_[incr tie_count]]
                    $tie setLocation $x $y
                    $tie setPlacementStatus PLACED
                    lappend ties $tie
                    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_net_$tie_count]
                    [$tie findITerm L_LO] connect $tie_net
                    set tie_loads 0
                }
                [$inst findITerm [$mterm getName]] connect $tie_net
                incr tie_loads
            }
            $inst setDoNotTouch 1
            incr spare_count
        }
    }
    puts [format "spare_cells: %-16s %3d gates at (%.1f %.1f) um" $cluster $index \
        [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y]]
}
foreach tie $ties {
    $tie setDoNotTouch 1
}
puts "spare_cells: $spare_count gates in [dict size $clusters] clusters, $tie_count tie cells"
