# ------------------------------------------------------------------------------
# modes.tcl  Functional and scan-shift modes at both corners
# ------------------------------------------------------------------------------

# Shift mode is timed beside the functional one, because scan_en is 0 in func
# and hides the hops between clock branches that only shift exercises. Its
# scenes exist before its constraints are read, so that the port budgets find
# the scan_clk registers' mean arrival.
set_mode func
read_sdc $::env(FUNC_SDC)

set_mode shift
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func
