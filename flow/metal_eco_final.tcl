# ------------------------------------------------------------------------------
# metal_eco_final.tcl  Database of the spliced metal-only ECO layout
# ------------------------------------------------------------------------------

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

# Connections and antennas of the whole layout, before the final report
check_placement -verbose
check_wiring
set antenna_nets [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]
if {$antenna_nets > 0} {
    error "metal_eco_final: $antenna_nets nets break the antenna rule"
}

write_db $::env(ECO_FINAL_ODB)
