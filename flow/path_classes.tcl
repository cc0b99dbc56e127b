# ------------------------------------------------------------------------------
# path_classes.tcl  Worst path of each timing class, one corner
# ------------------------------------------------------------------------------

set corner  $::env(CLASS_CORNER)
set routed  [expr {$::env(CLASS_PARASITICS) eq "extracted"}]

foreach lib $::env(CLASS_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    # The timer takes extracted values only through a SPEF.
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $::env(CLASS_SPEF)
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set sram_cells   [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set sram_inputs  [get_pins -of_objects $sram_cells -filter "direction == input && is_clock == 0"]
set data_inputs  [get_ports {car_data[*] car_valid[*] m_axis_tready psel penable pwrite paddr[*] pwdata[*]}]
set data_outputs [get_ports {m_axis_* prdata[*] pready pslverr}]
set head_number  [get_cells {u_aligner/rd_fn_q* u_aligner/rd_known_q*}]

# Registers of the prepared release, from release 1.3 and 2.3 on
set prepared     [get_cells -quiet {u_aligner/end_ptr_q* u_aligner/next_ptr_q* u_aligner/next_valid_q* u_aligner/set_new_q*}]

# Registered compares, qualify and join flags of the release
set compares     [get_cells {u_aligner/behind_q* u_aligner/level_q* u_aligner/snap_fn_q* u_aligner/snap_valid_q*
                             u_aligner/moved_q* u_aligner/qualify_q* u_aligner/joins_q*}]

# Enables of the bank clock gates; the branch gates at the split point are
# left out
set bank_gates   [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set bank_gates   [lsearch -all -inline -not -glob [lmap cell $bank_gates {get_full_name $cell}] u_clkrst/*]
set gate_enables [lmap cell $bank_gates {get_pins $cell/GATE}]

proc worst {label delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        puts [format "%-28s %-5s %9s  %s" $label $delay - "no path"]
        return
    }
    # One path comes back for each path group (clock, asynchronous, gating),
    # so the class takes the worst of them.
    set path [lindex $paths 0]
    foreach candidate $paths {
        if {[get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    puts [format "%-28s %-5s %9.3f  %s -> %s" $label $delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "corner $corner, parasitics $::env(CLASS_PARASITICS), mode func"
puts [format "%-28s %-5s %9s  %s" class check slack_ns "start -> end"]
foreach delay {max min} {
    worst "SRAM read"                 $delay -from $sram_outputs
    worst "SRAM write and address"    $delay -to $sram_inputs
    worst "input ports"               $delay -from $data_inputs
    worst "output ports"              $delay -to $data_outputs
    worst "clk_core to clk_div2"      $delay -from [get_clocks clk_core] -to [get_clocks clk_div2]
    worst "rd_fn, rd_known to writers" $delay -from $head_number -to [get_clocks clk_div2]
    worst "clk_div2 to clk_core"      $delay -from [get_clocks clk_div2] -to [get_clocks clk_core]
    worst "clk_core to clk_div4"      $delay -from [get_clocks clk_core] -to [get_clocks clk_div4]
    worst "clk_div4 to clk_core"      $delay -from [get_clocks clk_div4] -to [get_clocks clk_core]
    worst "clk_core registers"        $delay -from [get_clocks clk_core] -to [get_clocks clk_core]
    worst "clk_div2 registers"        $delay -from [get_clocks clk_div2] -to [get_clocks clk_div2]
    worst "clk_div4 registers"        $delay -from [get_clocks clk_div4] -to [get_clocks clk_div4]
    worst "pclk registers"            $delay -from [get_clocks pclk] -to [get_clocks pclk]
    worst "release compares"          $delay -to $compares
    if {[llength $prepared] > 0} {
        worst "prepared release, from"    $delay -from $prepared
        worst "prepared release, to"      $delay -to $prepared
    }
    if {[llength $gate_enables] > 0} {
        worst "clock gating"              $delay -to $gate_enables
    }
}

# ------------------------------------------------------------------------------
# Clock gating in shift
# ------------------------------------------------------------------------------

# In shift every bank gate is held open by scan_en, so its check is timed
# from the shift clock alone.
if {[llength $gate_enables] > 0} {
    set_mode shift
    read_sdc -mode shift constraints/shift.sdc
    set_propagated_clock [all_clocks]
    puts "corner $corner, parasitics $::env(CLASS_PARASITICS), mode shift"
    foreach delay {max min} {
        worst "clock gating"              $delay -to $gate_enables
    }
}
