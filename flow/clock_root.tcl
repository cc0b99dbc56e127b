# ------------------------------------------------------------------------------
# clock_root.tcl  Hand-built clk_core root, trunk and split point
# ------------------------------------------------------------------------------

set block      [ord::get_db_block]
set db         [ord::get_db]
set core       [$block getCoreArea]
set buffer     [$db findMaster sg13g2_buf_16]
set row_height [ord::microns_to_dbu 3.78]
set site_width [ord::microns_to_dbu 0.48]

proc db_inst {name} {
    set cells [get_cells -quiet $name]
    if {[llength $cells] != 1} {
        error "clock_root: no single cell $name"
    }
    return [sta::sta_to_db_inst $cells]
}

# A cell goes onto the row nearest y, on the site grid, and stays there.
proc place_fixed {inst x y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        error "clock_root: no row at [ord::dbu_to_microns $x] um for [$inst getName]"
    }
    set row  [lindex $best 1]
    set box  [$row getBBox]
    set step [[$row getSite] getWidth]
    set x    [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Split point
# ------------------------------------------------------------------------------

# The split point lies just east of the SRAM array, between the two
# channels: level with the middle row of three macro rows, or with the gap
# between the back-to-back middle rows of four.
set array_east [$core xMin]
set row_bottoms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set array_east [expr {max($array_east, [$box xMax])}]
    dict set row_bottoms [$box yMin] [$box yMax]
}
set bottoms [lsort -integer [dict keys $row_bottoms]]
if {[llength $bottoms] == 3} {
    set middle_low  [lindex $bottoms 1]
    set middle_high [dict get $row_bottoms $middle_low]
} elseif {[llength $bottoms] == 4} {
    set middle_low  [dict get $row_bottoms [lindex $bottoms 1]]
    set middle_high [lindex $bottoms 2]
} else {
    error "clock_root: [llength $bottoms] SRAM rows, 3 or 4 expected"
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set split_x [expr {$array_east + [ord::microns_to_dbu $halo_x] + 4 * $site_width}]
set split_y [expr {($middle_low + $middle_high) / 2}]

# ------------------------------------------------------------------------------
# Root at the clk_core pin
# ------------------------------------------------------------------------------

set clock_pin [$block findBTerm clk_core]
set pin_box   [$clock_pin getBBox]
set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set core_mux  [db_inst u_clkrst/u_core_mux/u_cell]
set core_root [db_inst u_clkrst/u_core_root/u_cell]
place_fixed $core_mux  [expr {$pin_x - 20 * $site_width}] [$core yMin]
place_fixed $core_root [expr {$pin_x -  2 * $site_width}] [$core yMin]

# scan_clk feeds both clock muxes, one of them at the register file in the
# north-east, so it gets a buffer at its pin like every other port. The clock
# cells are under dont_touch from the floorplan on, which also bars rewiring,
# so it is lifted while the root is built.
set scan_pin    [$block findBTerm scan_clk]
set scan_box    [$scan_pin getBBox]
set scan_net    [$scan_pin getNet]
set scan_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clock_scan_buffer]
set scan_tree   [odb::dbNet_create $block clock_scan]
foreach iterm [$scan_net getITerms] {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $scan_tree
    $inst setDoNotTouch 1
}
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm X] connect $scan_tree
place_fixed $scan_buffer [$scan_box xMin] [expr {[$core yMin] + $row_height}]
$scan_buffer setDoNotTouch 1

# ------------------------------------------------------------------------------
# Root at the pclk pin
# ------------------------------------------------------------------------------

# The pclk mux stands at its pin on the north edge. In shift, scan_clk reaches
# it through a delay cell, because its branch is about 0.6 ns shorter than the
# core branches, and every register shares one shift clock.
set pclk_box [[$block findBTerm pclk] getBBox]
set pclk_mux [db_inst u_clkrst/u_pclk_mux/u_cell]
set pclk_x   [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2}]
place_fixed $pclk_mux [expr {$pclk_x - 2 * $site_width}] [expr {[$core yMax] - $row_height}]

set delay_cell [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] clock_scan_delay]
set delayed    [odb::dbNet_create $block clock_scan_delayed]
$pclk_mux setDoNotTouch 0
[$pclk_mux findITerm A1] disconnect
[$pclk_mux findITerm A1] connect $delayed
$pclk_mux setDoNotTouch 1
[$delay_cell findITerm A] connect $scan_tree
[$delay_cell findITerm X] connect $delayed
place_fixed $delay_cell [expr {$pclk_x - 2 * $site_width}] [expr {[$core yMax] - 2 * $row_height}]
$delay_cell setDoNotTouch 1
$delayed setDoNotTouch 1

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# Strong buffers climb the strip east of the array, one for each 800 um of
# rise. A shorter rise is driven by the root buffer alone, which was 0.13 ns
# quicker than a root and one trunk buffer.
set gates [lmap name {u_icg_core u_icg_div2 u_icg_div4} {db_inst u_clkrst/$name/u_cell}]
foreach inst [concat $core_root $gates] {
    $inst setDoNotTouch 0
}
set trunk_net [[[lindex $gates 0] findITerm CLK] getNet]
set rise      [expr {$split_y - [$core yMin]}]
set stages    [expr {int(ceil($rise / double([ord::microns_to_dbu 800]))) - 1}]
set trunk_x   [expr {$pin_x - 2 * $site_width}]
set previous  $core_root
for {set stage 1} {$stage <= $stages} {incr stage} {
    set name  "clock_trunk_$stage"
    set cell  [odb::dbInst_create $block $buffer $name]
    set input [odb::dbNet_create $block "${name}_in"]
    set driven [[$previous findITerm X] getNet]
    [$previous findITerm X] disconnect
    [$previous findITerm X] connect $input
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $driven
    place_fixed $cell $trunk_x [expr {[$core yMin] + $rise * $stage / ($stages + 1)}]
    $cell setDoNotTouch 1
    $input setDoNotTouch 1
    set previous $cell
}
[[$previous findITerm X] getNet] setDoNotTouch 1

# ------------------------------------------------------------------------------
# Branch gates and their buffers
# ------------------------------------------------------------------------------

# Each gate drives one strong buffer beside it, and the buffer takes over the
# gate's named branch net, on which the tree is built later.
set offset -1
foreach gate $gates branch_name {core div2 div4} {
    set y [expr {$split_y + $offset * $row_height}]
    place_fixed $gate $split_x $y
    set branch [[$gate findITerm GCLK] getNet]
    set name   "clock_branch_$branch_name"
    set cell   [odb::dbInst_create $block $buffer $name]
    set gated  [odb::dbNet_create $block "${name}_in"]
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $gated
    [$cell findITerm A] connect $gated
    [$cell findITerm X] connect $branch
    place_fixed $cell [expr {$split_x + 24 * $site_width}] $y
    $cell setDoNotTouch 1
    $gated setDoNotTouch 1
    incr offset
}

foreach inst [concat $core_root $gates] {
    $inst setDoNotTouch 1
}
puts [format "clock_root: split point at (%.1f, %.1f) um, %d trunk buffers" \
    [ord::dbu_to_microns $split_x] [ord::dbu_to_microns $split_y] $stages]
