# ------------------------------------------------------------------------------
# cts_setup.tcl  Tree builder settings for the nets below the root
# ------------------------------------------------------------------------------

# Trees grow from the three branch buffers at the split point and from the
# pclk mux. The hand-built root above them is left as it stands.
proc driven_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
        error "cts_setup: no single net at [get_full_name $pin]"
    }
    return $net
}

set tree_nets {}
foreach gate {u_icg_core u_icg_div2 u_icg_div4} {
    set gated  [driven_net [get_pins u_clkrst/$gate/u_cell/GCLK]]
    set buffer [get_cells -of_objects [get_pins -of_objects $gated -filter "direction == input"]]
    if {[llength $buffer] != 1} {
        error "cts_setup: $gate drives [llength $buffer] cells, not its branch buffer alone"
    }
    lappend tree_nets [get_full_name [driven_net [get_pins -of_objects $buffer -filter "direction == output"]]]
}
lappend tree_nets [get_full_name [driven_net [get_pins u_clkrst/u_pclk_mux/u_cell/X]]]

# Each bank clock gate moves to the centre of its flops and drives them
# through a buffer beside it, since the flops of one gate stand where their
# data logic is, up to a few hundred micrometres apart. The builder counts
# the time behind gate and buffer when it balances the trees above them.
# A bank whose flops span more than 650 um (half-perimeter of their bounding
# box) gets sg13g2_buf_8, because sg13g2_buf_4 over 971 um of such a bank
# gave 172 ps of clock slew at the typical corner, above the 150 ps limit.
set wide_bank_span 650
set bank_gates 0
set wide_banks 0
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    if {[string match u_clkrst/* [get_full_name $cell]]} continue
    set net   [driven_net [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
    set sinks [get_pins -of_objects $net -filter "direction == input"]
    set x 0.0
    set y 0.0
    set sink_xs {}
    set sink_ys {}
    foreach sink $sinks {
        lassign [[[sta::sta_to_db_pin $sink] getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        lappend sink_xs $sink_x
        lappend sink_ys $sink_y
    }
    set count  [llength $sinks]
    set centre [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    [sta::sta_to_db_inst $cell] setLocation {*}$centre

    set span [ord::dbu_to_microns [expr {
        [tcl::mathfunc::max {*}$sink_xs] - [tcl::mathfunc::min {*}$sink_xs] +
        [tcl::mathfunc::max {*}$sink_ys] - [tcl::mathfunc::min {*}$sink_ys]}]]
    set bank_buffer sg13g2_buf_4
    if {$span > $wide_bank_span} {
        set bank_buffer sg13g2_buf_8
        incr wide_banks
    }
    insert_buffer -net [get_full_name $net] -buffer_cell $bank_buffer \
        -location [lmap value $centre {ord::dbu_to_microns $value}] \
        -buffer_name clock_bank_buffer -net_name clock_bank
    incr bank_gates
}
if {$bank_gates > 0} {
    detailed_placement
}

# The kit's fanout limit of 8 holds on clock nets too. Skew is bounded, or the
# builder spends it on data paths; that bound comes with the tool's own words.
set tool_args {}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
    set tool_args $::env(CTS_TOOL_ARGS)
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_size 8 \
    -root_buf sg13g2_buf_16 {*}$tool_args]
puts "cts_setup: trees on [join $tree_nets {, }], $bank_gates bank gates buffered, $wide_banks with sg13g2_buf_8"
