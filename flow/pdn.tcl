# ------------------------------------------------------------------------------
# pdn.tcl  Power grid of the core and the SRAMs
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip
# and carries nothing here.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER

# Metal5 runs parallel to the rails, so upright Metal4 straps carry the rails
# up to it.
add_pdn_stripe -grid core -layer Metal1    -width  0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width  2.00 -pitch  50.00 -offset 20.00
add_pdn_stripe -grid core -layer Metal5    -width  4.00 -pitch  40.00 -offset 10.00
add_pdn_stripe -grid core -layer TopMetal1 -width 10.00 -pitch 100.00 -offset 40.00

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# Metal5 stripes cross the SRAM supply pins, which run upright on Metal4. A
# wide VDD stripe lies over the 47 um band at the pin edge, where 32 of the 40
# VDD! pins end; the edge is at the bottom in R0 and at the top in MX.
set sram_height 219.77
set band_stripe 30.00
set band_offset  8.00
set body_offset 60.00
foreach {orient band body} [list \
        R0 $band_offset                                            $body_offset \
        MX [expr {$sram_height - $band_offset - $band_stripe}]     10.00] {
    define_pdn_grid -macro -name sram_$orient -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
        -orient $orient -halo 2.0 -grid_over_boundary -starts_with POWER
    add_pdn_stripe  -grid sram_$orient -layer Metal5 -width $band_stripe -pitch 400.00 \
        -offset $band -nets VDD
    add_pdn_stripe  -grid sram_$orient -layer Metal5 -width 4.00 -pitch 40.00 \
        -offset $body -number_of_straps 4
    add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}
