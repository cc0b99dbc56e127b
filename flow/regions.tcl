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
if {[dict size $srams] ni {6 8}} {
    error "regions: [dict size $srams] SRAMs, 6 or 8 expected"
}

set row_bottoms {}
set array_east [$core xMin]
dict for {lane inst} $srams {
    set box [$inst getBBox]
    lappend row_bottoms [$box yMin]
    set array_east [expr {max($array_east, [$box xMax])}]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
if {[llength $row_bottoms] != [dict size $srams] / 2} {
    error "regions: [llength $row_bottoms] SRAM rows for [dict size $srams] SRAMs"
}
set east_x [expr {$array_east + $halo}]

# Lanes of the east column may reach past the array into the east region,
# by LANE_EAST_EXTENSION um, where their channel is crowded.
set east_extension 0
if {[info exists ::env(LANE_EAST_EXTENSION)]} {
    set east_extension [ord::microns_to_dbu $::env(LANE_EAST_EXTENSION)]
}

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
# within the SRAM's column. Where two rows face each other across a channel,
# their lanes share its height at its middle; a row that faces a channel
# alone takes all of it. The read-capture registers of the aligner belong to
# the lane, because the SRAM read leaves about 1 ns for the wire to them.
proc lane_box {inst srams core halo column_split east_x} {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        set west [$core xMin]
        set east $column_split
    } else {
        set west $column_split
        set east $east_x
    }
    set pins_down [expr {[$inst getOrient] eq "R0"}]

    # Nearest row on the pin side, and whether it faces back
    set facing ""
    dict for {lane other} $srams {
        set other_box [$other getBBox]
        if {$pins_down && [$other_box yMax] <= [$box yMin]} {
            if {$facing eq "" || [$other_box yMax] > [[$facing getBBox] yMax]} {
                set facing $other
            }
        } elseif {!$pins_down && [$other_box yMin] >= [$box yMax]} {
            if {$facing eq "" || [$other_box yMin] < [[$facing getBBox] yMin]} {
                set facing $other
            }
        }
    }
    if {$facing eq ""} {
        error "regions: no SRAM row across the channel of [$inst getName]"
    }
    set facing_box [$facing getBBox]
    set faces_back [expr {[$facing getOrient] ne [$inst getOrient]}]

    if {$pins_down} {
        set top [expr {[$box yMin] - $halo}]
        set bottom [expr {$faces_back ? ([$facing_box yMax] + [$box yMin]) / 2 : [$facing_box yMax] + $halo}]
    } else {
        set bottom [expr {[$box yMax] + $halo}]
        set top [expr {$faces_back ? ([$box yMax] + [$facing_box yMin]) / 2 : [$facing_box yMin] - $halo}]
    }
    return [list $west $bottom $east $top]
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
    set box [lane_box $inst $srams $core $halo $column_split [expr {$east_x + $east_extension}]]
    make_region $block lane_$lane $box [list "^g_lane\\\[$lane\\\]\\." "^u_aligner/capture_data\\\[$lane\\\]"]
}

# ------------------------------------------------------------------------------
# Aligner region
# ------------------------------------------------------------------------------

# The aligner, the configuration shadow and the register file lie between the
# array and the stream and APB pins.
make_region $block aligner [list [expr {$east_x + $east_extension + $halo}] [$core yMin] [$core xMax] [$core yMax]] \
    [list {^u_aligner/(?!capture_data)} {^u_shadow/} {^u_regs/}]
