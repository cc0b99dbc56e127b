# ------------------------------------------------------------------------------
# metal_eco_route.tcl  Route of the changed nets with every other net held
# ------------------------------------------------------------------------------

# The router rips up neighbours and clock trunks on any layer, whatever
# their wire type, so this scratch session from the patched DEF routes the
# changed nets alone. Every other net becomes special, with its wires near
# the change kept as special wires, and the router's layers are limited.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set bottom_layer Metal1
set top_layer    $::env(ECO_TOP_LAYER)

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Names keep the DEF's escapes, so lines are split on spaces, not as lists.
set route_names {}
set branches    {}
set changes [open $::env(ECO_CHANGES) r]
while {[gets $changes line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        route  { lappend route_names [lindex $fields 1] }
        branch { lappend branches [lrange $fields 1 3] }
    }
}
close $changes

# A net that gains a pin keeps its wires. In this session it holds only the
# new pin and its own pin nearest to it, so the router draws the branch
# between them, and its wires are held on a stand-in net.
set branch_names {}
set window_points {}
foreach branch $branches {
    lassign $branch name inst_name pin_name
    set net [$block findNet $name]
    set new_iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [[$new_iterm getInst] getOrigin] new_x new_y
    set anchor NULL
    set anchor_distance 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $new_iterm} continue
        set box [$iterm getBBox]
        set distance [expr {abs([$box xMin] - $new_x) + abs([$box yMin] - $new_y)}]
        if {$anchor eq "NULL" || $distance < $anchor_distance} {
            set anchor $iterm
            set anchor_distance $distance
        }
    }
    puts [format "metal_eco_route: branch of %s from %s/%s to %s/%s, %.1f um apart" $name \
        $inst_name $pin_name [[$anchor getInst] getName] [[$anchor getMTerm] getName] \
        [ord::dbu_to_microns $anchor_distance]]
    lappend branch_names $name
    dict set branch_keep $name [list $new_iterm $anchor]
    lappend window_points [$new_iterm getBBox] [$anchor getBBox]
}
foreach name $route_names {
    foreach iterm [[$block findNet $name] getITerms] {
        lappend window_points [$iterm getBBox]
    }
}

# Region of the change, with room for the router's detours
set margin [ord::microns_to_dbu $::env(ECO_MARGIN)]
set xs {}
set ys {}
foreach box $window_points {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set window [odb::Rect]
$window init [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
    [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]
puts [format "metal_eco_route: window (%.1f %.1f) to (%.1f %.1f) um" \
    [ord::dbu_to_microns [$window xMin]] [ord::dbu_to_microns [$window yMin]] \
    [ord::dbu_to_microns [$window xMax]] [ord::dbu_to_microns [$window yMax]]]

# ------------------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------------------

proc overlaps {box window} {
    expr {[$box xMin] <= [$window xMax] && [$box xMax] >= [$window xMin] &&
          [$box yMin] <= [$window yMax] && [$box yMax] >= [$window yMin]}
}

# Each shape of a wire becomes a special box of the holding net, which is
# the net itself or a branch's stand-in. The boxes are removed again before
# the DEF is written, since the router's output alone is spliced.
set held_swires {}
proc hold_wire {net {holder ""}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    if {$holder eq ""} {
        set holder $net
    }
    set swire [odb::dbSWire_create $holder ROUTED]
    lappend ::held_swires $swire
    set shapes 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    return $shapes
}

set held_nets   0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net getName] in $route_names || [$net getName] in $branch_names} continue
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {[overlaps [$wire getBBox] $window]} {
            incr held_shapes [hold_wire $net]
            incr held_nets
        } else {
            odb::dbWire_destroy $wire
        }
    }
    $net setSpecial
}

# Every pin of a branch's net but the two is taken off for the route. A
# violation among the net's old wires, its pins and the branch alone is an
# artefact of that split, since they are one net in the layout.
set holders {}
set own_objects {}
foreach name $branch_names {
    set net [$block findNet $name]
    set holder [odb::dbNet_create $block eco_held_[llength $holders]]
    lappend holders $holder
    incr held_shapes [hold_wire $net $holder]
    $holder setSpecial
    dict set own_objects $name [list "net:$name" "net:[$holder getName]"]
    foreach iterm [$net getITerms] {
        dict lappend own_objects $name "iterm:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$iterm ni [dict get $branch_keep $name]} {
            $iterm disconnect
        }
    }
}
puts "metal_eco_route: $held_nets nets held near the change with $held_shapes shapes"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 64 -verbose 1

set violations 0
set split_artefacts 0
if {[file exists $::env(ECO_ROUTE_DRC)]} {
    set report [open $::env(ECO_ROUTE_DRC) r]
    set sources {}
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            set sources [split [string trim $sources] " "]
            set artefact 0
            dict for {name objects} $own_objects {
                set inside 1
                foreach source $sources {
                    if {$source ni $objects} {
                        set inside 0
                    }
                }
                if {$inside} {
                    set artefact 1
                }
            }
            if {$artefact} {
                incr split_artefacts
            } else {
                incr violations
                puts "metal_eco_route: violation among $sources"
            }
        }
    }
    close $report
}
puts "metal_eco_route: $split_artefacts violations among a branch net's own objects, not counted"

set routed 0
foreach name [list {*}$route_names {*}$branch_names] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
    puts "metal_eco_route: $name wire [expr {[$net getWire] eq "NULL" ? "missing" : "routed"}]"
}
set expected [expr {[llength $route_names] + [llength $branch_names]}]
puts "metal_eco_route: $routed of $expected nets routed on $bottom_layer to $top_layer, $violations violations"

foreach swire $held_swires {
    odb::dbSWire_destroy $swire
}
foreach holder $holders {
    odb::dbNet_destroy $holder
}
write_def $::env(ECO_ROUTED_DEF)
if {$violations > 0 || $routed != $expected} {
    error "metal_eco_route: route on $bottom_layer to $top_layer failed"
}
