# ------------------------------------------------------------------------------
# synth.tcl  Synthesis of a TROFA-FSYNC level by gatesyn
# ------------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR CARRIERS THREADS RTL_FILES...

set out_dir   [lindex $argv 0]
set carriers  [lindex $argv 1]
set threads   [lindex $argv 2]
set rtl_files [lrange $argv 3 end]

set platform $::env(PLATFORM_DIR)
set sram_ref $::env(SRAM_REF_DIR)
set sram     RM_IHPSG13_2P_512x32_c2_bm_bist

file mkdir $out_dir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first, since the first library sets the time unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_ref/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech    $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram_ref/lef/${sram}.lef

# Scan flops are put in after the floorplan, and the integrated clock gates
# stand only where the RTL instantiates them.
set_dont_use {sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Sources and settings
# ------------------------------------------------------------------------------

set_flatten_separator /

# Each unit is kept whole, so that every cell's name starts with its unit's
# instance path, which the placement regions select by. The carrier-count
# trial also builds the design flat, as a comparison.
set keep_units [expr {!([info exists ::env(SYNTH_FLAT)] && $::env(SYNTH_FLAT))}]
if {$keep_units} {
    set_keep_hierarchy {fsync_clkrst fsync_packer fsync_correlator fsync_flywheel fsync_writer fsync_aligner fsync_shadow fsync_regs}
}
read_rtl -top $::env(SYNTH_TOP) -parameter NUM_CARRIERS=$carriers $rtl_files

# Registers keep their RTL names and polarity, so that the sign-off structure
# check and equivalence checking can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The clk_core branch gate is always enabled and would otherwise be removed.
set_dont_touch [get_cells u_clkrst/u_icg_core/u_cell]

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_netlist -flat {*}[expr {$keep_units ? "-paths" : ""}] $out_dir/1_synth.v

report_results
report_design_area
report_cell_usage -flat
