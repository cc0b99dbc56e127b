# ------------------------------------------------------------------------------
# handoff.tcl  Parasitics, abstract and timing views of the block
# ------------------------------------------------------------------------------

set step     $::env(HANDOFF_STEP)
set out_dir  $::env(HANDOFF_DIR)
set design   trofa_fsync
set_thread_count $::env(HANDOFF_THREADS)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The rules file holds one nominal model. The slow and fast corners take its
# capacitance times 1.12 and 0.88 (maximum and minimum RC), the same spread
# that the sign-off extraction applies, so only the SPEF's unit line changes.
proc write_corner_spef {nominal path factor} {
    set input [open $nominal r]
    set text [read $input]
    close $input
    if {[regsub -line {^\*C_UNIT[ \t]+\S+[ \t]+(\S+)[ \t]*$} $text "*C_UNIT $factor \\1" text] != 1} {
        error "handoff: no C_UNIT line in $nominal"
    }
    set output [open $path w]
    puts -nonewline $output $text
    close $output
}

if {$step eq "parasitics"} {
    read_db $::env(FLOW_ODB)
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    set nominal $out_dir/work/nominal.spef
    write_spef $nominal
    foreach {corner factor} $::env(HANDOFF_RC_FACTORS) {
        write_corner_spef $nominal $out_dir/${design}_$corner.spef $factor
    }
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$step eq "abstract"} {
    read_db $::env(FLOW_ODB)
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------

# Each corner gets a session of its own with only its libraries loaded,
# because a session with several corners gives the fast view the slow
# clock-to-output. The SDC has no set_driving_cell, which would otherwise be
# counted into every arc.
if {$step eq "timing"} {
    set corner $::env(HANDOFF_CORNER)
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_db $::env(FLOW_ODB)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    read_spef $out_dir/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
}
