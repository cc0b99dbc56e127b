# ------------------------------------------------------------------------------
# global_route.tcl  Layer capacity of trofa_fsync8 ahead of global routing
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/global_route.tcl

# Each eight-lane channel carries four lanes' east-west wiring in about 280
# um of height, where the six-carrier block's upper channel had 430. At the
# shared 0.35 the first global route kept one track of Metal3 overflow at the
# pin-edge corner of SRAM 6, where tie nets run along the macro, while the
# layer had free tracks there. Metal3 keeps a smaller reserve here.
set_global_routing_layer_adjustment Metal3 0.30
