# ------------------------------------------------------------------------------
# spare_clusters.tcl  Spare gate clusters placed ahead of global placement
# ------------------------------------------------------------------------------

set block      [ord::get_db_block]
set db         [ord::get_db]
set core       [$block getCoreArea]
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# Release 1.1's mix, gates only: a spare flop would sit on no scan chain and
# get no scan clock.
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

# Each lane gets one cluster in the west and one in the east half of its
# region, the aligner one in its south and one in its north half and a grid
# of more, the register file one under the APB pins and the clock split one
# beside its gates. The regions and the split point exist from the floorplan
# on, so the clusters stand before any cell is placed.
proc region_box {block name} {
    foreach region [$block getRegions] {
        if {[$region getName] eq $name} {
            set box [lindex [$region getBoundaries] 0]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "spare_clusters: no placement region $name"
}

set clusters {}
set cluster_region {}
foreach region [$block getRegions] {
    set name [$region getName]
    if {![regexp {^lane_\d+$} $name]} continue
    lassign [region_box $block $name] x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    dict set clusters ${name}_west [list [expr {$x0 + ($x1 - $x0) / 4}] $y]
    dict set clusters ${name}_east [list [expr {$x0 + 3 * ($x1 - $x0) / 4}] $y]
    dict set cluster_region ${name}_west $name
    dict set cluster_region ${name}_east $name
}
if {[dict size $clusters] == 0} {
    error "spare_clusters: no lane regions"
}

lassign [region_box $block aligner] x0 y0 x1 y1
set aligner_x [expr {($x0 + $x1) / 2}]
dict set clusters aligner_south [list $aligner_x [expr {$y0 + ($y1 - $y0) / 4}]]
dict set clusters aligner_north [list $aligner_x [expr {$y0 + 3 * ($y1 - $y0) / 4}]]
dict set cluster_region aligner_south aligner
dict set cluster_region aligner_north aligner

set apb_x {}
foreach term [$block getBTerms] {
    if {[regexp {^(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)} [$term getName]]} {
        set box [$term getBBox]
        lappend apb_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set apb_x [lsort -integer $apb_x]
dict set clusters registers [list [lindex $apb_x [expr {[llength $apb_x] / 2}]] \
    [expr {[$core yMax] - [ord::microns_to_dbu 60]}]]
dict set cluster_region registers aligner

set split_gate ""
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "u_clkrst/u_icg_core/u_cell"} {
        set split_gate $inst
    }
}
if {$split_gate eq ""} {
    error "spare_clusters: no clock split gate u_clkrst/u_icg_core/u_cell"
}
lassign [$split_gate getOrigin] split_x split_y
dict set clusters clock_split [list [expr {$split_x + [ord::microns_to_dbu 40]}] $split_y]

# Aligner grid
# The aligner region (about 740 by 1,570 um) is cut into tiles at most
# 400 um on a side, two columns by four rows, with a cluster at each tile's
# centre. No point of a tile is more than half its width plus half its
# height from that centre, so every flop of the region stays within the
# specification's 450 um limit with room for the spread of a cluster's
# cells. These clusters are set down last, so that the clusters above keep
# the sites they had in release 2.0.
set grid_pitch [ord::microns_to_dbu 400]
lassign [region_box $block aligner] x0 y0 x1 y1
set columns [expr {($x1 - $x0 + $grid_pitch - 1) / $grid_pitch}]
set rows    [expr {($y1 - $y0 + $grid_pitch - 1) / $grid_pitch}]
for {set column 1} {$column <= $columns} {incr column} {
    for {set row 1} {$row <= $rows} {incr row} {
        set x [expr {$x0 + (2 * $column - 1) * ($x1 - $x0) / (2 * $columns)}]
        set y [expr {$y0 + (2 * $row - 1) * ($y1 - $y0) / (2 * $rows)}]
        dict set clusters aligner_grid_${column}_${row} [list $x $y]
        dict set cluster_region aligner_grid_${column}_${row} aligner
    }
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Cells already placed (SRAMs and the hand-built clock root) and the cluster
# cells set down so far occupy their rows. A spare goes to the free sites
# nearest its cluster's place, in the nearest rows first, and stays there.
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# SRAMs and placement blockages (the SRAMs with their halos) also close
# every row that they cover, not only their lowest one.
set obstacles [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [$inst getBBox]
    }
}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach box $obstacles {
        if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
            dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}

proc free_at {row x width} {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        return 0
    }
    if {![dict exists $::spare_occupied [$box yMin]]} {
        return 1
    }
    foreach span [dict get $::spare_occupied [$box yMin]] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
            return 0
        }
    }
    return 1
}

proc set_down {inst point} {
    lassign $point x y
    set width  [[$inst getMaster] getWidth]
    set window [ord::microns_to_dbu 80]
    set rows   [lsort -integer -index 0 [lmap row [[ord::get_db_block] getRows] {
        list [expr {abs([[$row getBBox] yMin] - $y)}] $row
    }]]
    foreach entry $rows {
        lassign $entry distance row
        if {$distance > $window} break
        set box  [$row getBBox]
        set step [[$row getSite] getWidth]
        set start [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
        for {set offset 0} {$offset <= $window} {incr offset $step} {
            foreach candidate [list [expr {$start + $offset}] [expr {$start - $offset}]] {
                if {[free_at $row $candidate $width]} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $candidate [$box yMin]
                    $inst setPlacementStatus FIRM
                    dict lappend ::spare_occupied [$box yMin] [list $candidate [expr {$candidate + $width}]]
                    return
                }
            }
        }
    }
    error "spare_clusters: no free site within 80 um for [$inst getName]"
}
set ::spare_occupied $occupied

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# The inputs of a cluster share tie cells, at most eight inputs on each.
# Every cell of a region's cluster must lie inside that region.
set spare_count 0
set tie_count   0
set placed      {}
dict for {cluster point} $clusters {
    set index 0
    set tie_net ""
    set tie_loads $tie_fanout
    set cells {}
    foreach {master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_[incr index]]
            set_down $inst $point
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                if {$tie_loads >= $tie_fanout} {
                    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_[incr tie_count]]
                    set_down $tie $point
                    lappend cells $tie
                    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_net_$tie_count]
                    [$tie findITerm L_LO] connect $tie_net
                    set tie_loads 0
                }
                [$inst findITerm [$mterm getName]] connect $tie_net
                incr tie_loads
            }
            lappend cells $inst
            incr spare_count
        }
    }

    if {[dict exists $cluster_region $cluster]} {
        set region [dict get $cluster_region $cluster]
        lassign [region_box $block $region] x0 y0 x1 y1
        foreach inst $cells {
            set box [$inst getBBox]
            if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
                error "spare_clusters: [$inst getName] lies outside region $region"
            }
        }
    }
    lappend placed {*}$cells
    puts [format "spare_clusters: %-16s %3d gates at (%.1f %.1f) um" $cluster $index \
        [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
}
foreach inst $placed {
    $inst setDoNotTouch 1
}
global_connect
puts "spare_clusters: $spare_count gates in [dict size $clusters] clusters, $tie_count tie cells"
