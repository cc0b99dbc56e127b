# ------------------------------------------------------------------------------
# save_netlist.tcl  Verilog netlist of a stage's database
# ------------------------------------------------------------------------------

read_db $::env(FLOW_ODB)
write_verilog $::env(FLOW_NETLIST)
