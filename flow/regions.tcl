# ------------------------------------------------------------------------------
# regions.tcl  Placement regions of the lanes and the aligner
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_um
set halo  [ord::microns_to_dbu $halo_um]

# Names in the database escape brackets and slashes.
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# ------------------------------------------------------------------------------
# SRAM array
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^g_lane\[(\d+)\]\.u_sram/} [plain_name $inst] -> lane]} {
        dict set srams $lane $inst
    }
}
if {[dict size $srams] != 6} {
    error "regions: [dict size $srams] SRAMs, 6 expected"
}

set row_bottoms {}
set array_east [$core xMin]
dict for {lane inst} $srams {
    set box [$inst getBBox]
    lappend row_bottoms [$box yMin]
    set array_east [expr {max($array_east, [$box xMax])}]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
if {[llength $row_bottoms] != 3} {
    error "regions: [llength $row_bottoms] SRAM rows, 3 expected"
}
set east_x [expr {$array_east + $halo}]

# The two columns' regions meet midway across the gap between them.
set west_column_east [$core xMin]
set east_column_west $array_east
dict for {lane inst} $srams {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        set west_column_east [expr {max($west_column_east, [$box xMax])}]
    } else {
        set east_column_west [expr {min($east_column_west, [$box xMin])}]
    }
}
set column_split [expr {($west_column_east + $east_column_west) / 2}]

# ------------------------------------------------------------------------------
# Lane regions
# ------------------------------------------------------------------------------

# Each lane's registers stay in its channel on the side of its SRAM's pins,
# within the SRAM's column. In the upper channel the two facing lanes share
# the height at its middle, and the bottom row's lane takes the whole lower
# channel. The read-capture registers of the aligner belong to the lane,
# because the SRAM read leaves about 1 ns for the wire to them.
proc lane_box {inst row_bottoms core halo column_split east_x} {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        set west [$core xMin]
        set east $column_split
    } else {
        set west $column_split
        set east $east_x
    }
    lassign $row_bottoms bottom_row middle_row top_row
    set height [expr {[$box yMax] - [$box yMin]}]
    set upper_middle [expr {($middle_row + $height + $top_row) / 2}]
    if {[$box yMin] == $top_row} {
        return [list $west $upper_middle $east [expr {$top_row - $halo}]]
    } elseif {[$box yMin] == $middle_row} {
        return [list $west [expr {$middle_row + $height + $halo}] $east $upper_middle]
    }
    return [list $west [expr {$bottom_row + $height + $halo}] $east [expr {$middle_row - $halo}]]
}

proc make_region {block name box patterns} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} continue
        set name_plain [plain_name $inst]
        foreach pattern $patterns {
            if {[regexp $pattern $name_plain]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "regions: no cell for region $name"
    }
    puts [format "regions: %-8s %5d cells in (%.1f %.1f) (%.1f %.1f) um" $name $members \
        {*}[lmap value $box {ord::dbu_to_microns $value}]]
}

dict for {lane inst} $srams {
    set box [lane_box $inst $row_bottoms $core $halo $column_split $east_x]
    make_region $block lane_$lane $box [list "^g_lane\\\[$lane\\\]\\." "^u_aligner/capture_data\\\[$lane\\\]"]
}

# ------------------------------------------------------------------------------
# Aligner region
# ------------------------------------------------------------------------------

# The aligner, the configuration shadow and the register file lie between the
# array and the stream and APB pins.
make_region $block aligner [list [expr {$east_x + $halo}] [$core yMin] [$core xMax] [$core yMax]] \
    [list {^u_aligner/(?!capture_data)} {^u_shadow/} {^u_regs/}]
