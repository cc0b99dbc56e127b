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

# The kit's fanout limit of 8 holds on clock nets too. Skew is bounded, or the
# builder spends it on data paths; that bound comes with the tool's own words.
set tool_args {}
if {[info exists ::env(CTS_TOOL_ARGS)]} {
    set tool_args $::env(CTS_TOOL_ARGS)
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_size 8 \
    -root_buf sg13g2_buf_16 {*}$tool_args]
puts "cts_setup: trees on [join $tree_nets {, }]"
