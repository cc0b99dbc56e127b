# ------------------------------------------------------------------------------
# global_route.tcl  Layer capacity and modes ahead of global routing
# ------------------------------------------------------------------------------

# Metal2 takes most of the pin access and Metal3 the short hops, so both are
# kept freer than the layers above. At 0.50 on both, the six-carrier layout
# overflowed horizontally at the east mouths of the channels, where every
# wire between the lanes and the aligner passes; 0.35 routed with no overflow
# and detailed routing stayed clean and quick.
# TopMetal1 keeps its full capacity: the supply straps already take a tenth
# of it, and over the SRAMs it and Metal5 are the only layers left.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.00

# Repair after global routing times both modes, as behind the tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
