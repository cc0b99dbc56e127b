# ------------------------------------------------------------------------------
# bank_arrival.tcl  Clock arrival at every register clock pin
# ------------------------------------------------------------------------------
# Settings come from the environment: ARRIVAL_LAYOUT (DEF or odb), ARRIVAL_SDC,
# ARRIVAL_SPEF, ARRIVAL_OUT (TSV file) and ARRIVAL_CORNER (slow, typ or fast).
# Arrivals are late rise arrivals less the clock edge, as in clock_report.tcl.

foreach name {ARRIVAL_LAYOUT ARRIVAL_SDC ARRIVAL_SPEF ARRIVAL_OUT ARRIVAL_CORNER} {
  if {![info exists ::env($name)]} {
    puts "bank_arrival: $name missing"
    exit 2
  }
}
foreach name {ARRIVAL_LAYOUT ARRIVAL_SDC ARRIVAL_SPEF} {
  if {![file exists $::env($name)]} {
    puts "bank_arrival: $::env($name) missing"
    exit 2
  }
}
set corner $::env(ARRIVAL_CORNER)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ------------------------------------------------------------------------------
# Layout, libraries and parasitics
# ------------------------------------------------------------------------------
set_thread_count 4

if {[file extension $::env(ARRIVAL_LAYOUT)] eq ".odb"} {
  read_db $::env(ARRIVAL_LAYOUT)
} else {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_def $::env(ARRIVAL_LAYOUT)
}

switch $corner {
  slow {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  }
  typ {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  }
  fast {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
  }
  default {
    puts "bank_arrival: unknown corner $corner"
    exit 2
  }
}

read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)
if {$corner eq "slow"} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
set sinks [get_pins -hierarchical -filter "is_register_clock==1" *]
set lines [list [join {pin clock arrival_ns} "\t"]]
set unclocked 0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set value [expr {[get_property $pin arrival_max_rise] - $edge}]
    lappend lines [join [list [string map {\\ {}} [get_full_name $pin]] [get_name $clock] [format %.4f $value]] "\t"]
  }
}

set handle [open $::env(ARRIVAL_OUT) w]
puts $handle [join $lines "\n"]
close $handle
puts "bank_arrival: [expr {[llength $lines] - 1}] arrivals of [llength $sinks] clock pins, $unclocked without a clock"
exit 0
