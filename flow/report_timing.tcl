# ------------------------------------------------------------------------------
# report_timing.tcl  Slack per clock of a placed stage, slow corner
# ------------------------------------------------------------------------------

read_db $::env(FLOW_ODB)
foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty $lib
}
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Worst and total negative slack per capturing clock
puts [format "%-10s %10s %10s %10s" clock wns_ns tns_ns failing]
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "%-10s %10.3f %10.3f %10d" $clock $worst $total $failing]
}

# Worst paths, by start and end point. The scan data pins share the
# functional data net until the chains are stitched, so they are left out.
puts [format "%-10s %8s  %s" clock slack_ns "start -> end"]
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    set shown 0
    foreach path [find_timing_paths -path_group $clock -group_path_count 40 -endpoint_path_count 1] {
        if {[string match */SCD [get_full_name [get_property $path endpoint]]] || [incr shown] > 10} continue
        puts [format "%-10s %8.3f  %s -> %s" $clock [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
