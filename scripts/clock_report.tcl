# ------------------------------------------------------------------------------
# clock_report.tcl  Insertion, skew and slew of the clock trees
# ------------------------------------------------------------------------------
# Settings come from the environment: CLOCK_MODE (func or shift), CLOCK_CORNER
# (slow, typ or fast), CLOCK_LAYOUT (DEF or odb), CLOCK_SDC, CLOCK_SPEF, CLOCK_OUT
# (folder), and optionally CLOCK_LEFS. Arrivals are the late rise arrivals at
# each clock pin, so insertion and skew both carry the late derate. The slow
# corner sets 5% here, and any derate in the SDC applies at both corners.

set mode    $::env(CLOCK_MODE)
set corner  $::env(CLOCK_CORNER)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/checks"}]

set insertion_limit 2.7
set skew_limit      0.6

# CLOCK_SPEF=estimate takes placement parasitics instead, for trials before
# routing. Such a report is marked as an estimate.
set estimate [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) eq "estimate"}]
foreach name {CLOCK_LAYOUT CLOCK_SDC CLOCK_SPEF} {
  if {$name eq "CLOCK_SPEF" && $estimate} {
    continue
  }
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "clock_report: $name missing"
    exit 2
  }
}

# ------------------------------------------------------------------------------
# Layout, libraries and parasitics
# ------------------------------------------------------------------------------
set_thread_count 4

if {[file extension $::env(CLOCK_LAYOUT)] eq ".odb"} {
  read_db $::env(CLOCK_LAYOUT)
} else {
  if {[info exists ::env(CLOCK_LEFS)]} {
    set lefs $::env(CLOCK_LEFS)
  } else {
    # The flow's technology LEF holds the via rules that its DEF names.
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    set lefs [list $platform/sg13g2_tech.lef \
                   $platform/sg13g2_stdcell.lef \
                   $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(CLOCK_LAYOUT)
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
    puts "clock_report: unknown corner $corner"
    exit 2
  }
}

read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$estimate} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SPEF)
}
if {$corner eq "slow"} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# ------------------------------------------------------------------------------
# Clock-path slew limits from the SDC
# ------------------------------------------------------------------------------
# The timer keeps no per-pin query for these limits, so the SDC text is read.
# A limit set on all clocks or on named clocks is applied to their tree pins.
set slew_limit [dict create]
set sdc_text [read [open $::env(CLOCK_SDC)]]
foreach line [split [string map {"\\\n" " "} $sdc_text] "\n"] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match "*-clock_path*" $line]} {
    continue
  }
  if {![regexp {\s(\d+(?:\.\d+)?)\s} "$line " -> value]} {
    puts "clock_report: no numeric limit in: $line"
    exit 2
  }
  if {[string match {*all_clocks*} $line]} {
    set targets [list]
    foreach clock [all_clocks] {
      lappend targets [get_name $clock]
    }
  } elseif {[regexp {get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
    set targets $names
  } else {
    continue
  }
  foreach clock $targets {
    if {![dict exists $slew_limit $clock] || $value < [dict get $slew_limit $clock]} {
      dict set slew_limit $clock $value
    }
  }
}

# ------------------------------------------------------------------------------
# Sinks by domain
# ------------------------------------------------------------------------------
# A pin belongs to a tree when a clock arrives at it as a clock. The sinks are
# the register clock pins, which include the SRAM clock inputs.
set tree_pins [list]
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]] > 0} {
    lappend tree_pins $pin
  }
}

set sinks [get_pins -hierarchical -filter "is_register_clock==1" *]
set macro_pins 0
foreach pin $sinks {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr macro_pins
  }
}

set arrival [dict create]
set domain_pins [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set value [expr {[get_property $pin arrival_max_rise] - $edge}]
    dict set arrival $name $value
    dict lappend domain_pins $clock_name $name
  }
}

# ------------------------------------------------------------------------------
# Insertion and skew per domain
# ------------------------------------------------------------------------------
set failures 0
set lines [list]
set rows  [list]
set parasitics [expr {$estimate ? "placement estimate" : [file tail $::env(CLOCK_SPEF)]}]
lappend lines "mode $mode  corner $corner  parasitics $parasitics"
lappend lines "sinks [llength $sinks], of which $macro_pins SRAM clock pins"
lappend lines ""
lappend lines [format "%-10s %7s %8s %8s %8s %8s  %s" domain sinks min_ns max_ns mean_ns skew_ns result]

# A clock without sinks means the SDC and the layout disagree, so it fails.
set divided_from_core {clk_core clk_div2 clk_div4}
set expected [expr {$mode eq "func" ? {clk_core clk_div2 clk_div4 pclk} : {scan_clk}}]
foreach clock $expected {
  if {![dict exists $domain_pins $clock]} {
    lappend lines [format "%-10s %7d  FAIL no sinks" $clock 0]
    incr failures
  }
}
foreach clock [lsort [dict keys $domain_pins]] {
  set values [list]
  foreach name [dict get $domain_pins $clock] {
    lappend values [dict get $arrival $name]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set skew [expr {$high - $low}]
  set result pass
  if {$skew > $skew_limit} {
    set result "FAIL skew"
  }
  if {$corner eq "slow" && $clock in $divided_from_core && $high > $insertion_limit} {
    set result "FAIL insertion"
  }
  if {[string match FAIL* $result]} {
    incr failures
  }
  lappend lines [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f  %s" $clock [llength $values] $low $high $mean $skew $result]
  lappend rows [join [list domain $clock [llength $values] [format %.3f $low] [format %.3f $high] \
                        [format %.3f $mean] [format %.3f $skew] [string map {" " _} $result]] "\t"]
}

# ------------------------------------------------------------------------------
# Skew at crossing registers
# ------------------------------------------------------------------------------
# Capture registers are the endpoints of setup paths from the other clock, and
# their launch registers are every register of that clock in the fan-in cone,
# so each pair with a timed path is measured once. A stand-in layout with
# unbalanced branches was seen to fail here by 1.05 ns at slow.
proc clock_pin {pin} {
  set inst [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $inst -filter "is_register_clock==1"] {
    return [get_full_name $candidate]
  }
  return ""
}

if {$mode eq "func"} {
  lappend lines ""
  lappend lines [format "%-22s %7s %9s %9s  %-s" crossing pairs min_ns max_ns "worst pair (launch -> capture)"]
  foreach {from to} {clk_core clk_div2 clk_div2 clk_core clk_core clk_div4 clk_div4 clk_core} {
    set launch_set [dict create]
    foreach name [expr {[dict exists $domain_pins $from] ? [dict get $domain_pins $from] : {}}] {
      dict set launch_set $name 1
    }
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1]
    set capture_pins [list]
    foreach end $ends {
      if {[$end check_role] eq "setup"} {
        lappend capture_pins [$end pin]
      }
    }
    set skews [dict create]
    foreach pin $capture_pins {
      set capture [clock_pin $pin]
      if {$capture eq "" || ![dict exists $arrival $capture]} {
        continue
      }
      foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
        set launch [get_full_name $start]
        if {[dict exists $launch_set $launch]} {
          dict set skews "$launch -> $capture" [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
        }
      }
    }
    if {[dict size $skews] == 0} {
      lappend lines [format "%-22s %7d  FAIL no crossing pairs found" "$from -> $to" 0]
      incr failures
      continue
    }
    set worst_pair ""
    set worst 0.0
    foreach {pair skew} $skews {
      if {$worst_pair eq "" || abs($skew) > abs($worst)} {
        set worst_pair $pair
        set worst $skew
      }
    }
    set values [dict values $skews]
    set result pass
    if {abs($worst) > $skew_limit} {
      set result FAIL
      incr failures
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend lines [format "%-22s %7d %9.3f %9.3f  %s  %s" "$from -> $to" [dict size $skews] \
                     $low $high $worst_pair $result]
    lappend rows [join [list crossing "$from->$to" [dict size $skews] [format %.3f $low] [format %.3f $high] \
                          [format %.3f $worst] $result] "\t"]
  }
}

# ------------------------------------------------------------------------------
# Slew on every clock tree pin
# ------------------------------------------------------------------------------
set worst_slew 0.0
set worst_slew_pin ""
set over [list]
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF" || $slew eq "-INF"} {
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  set limit ""
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {[dict exists $slew_limit $clock_name]} {
      set value [dict get $slew_limit $clock_name]
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [format "  %-60s %7.3f > %.3f" [get_full_name $pin] $slew $limit]
  }
}
set limits_text [expr {[dict size $slew_limit] ? $slew_limit : "none in the SDC"}]
lappend lines ""
lappend lines "clock tree pins [llength $tree_pins], worst slew [format %.3f $worst_slew] ns at $worst_slew_pin"
lappend lines "clock-path slew limits: $limits_text"
lappend lines "pins over their limit: [llength $over]"
foreach line [lrange $over 0 19] {
  lappend lines $line
}
if {[llength $over] > 0} {
  incr failures
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
lappend lines ""
lappend lines "CLOCK REPORT [expr {$failures ? "FAIL" : "PASS"}] ($mode, $corner[expr {$estimate ? ", estimate" : ""}])"
set text [join $lines "\n"]
puts $text

file mkdir $out_dir
set handle [open $out_dir/clock_report_${mode}_${corner}.txt w]
puts $handle $text
close $handle
set handle [open $out_dir/clock_report_${mode}_${corner}.tsv w]
puts $handle [join $rows "\n"]
close $handle
exit [expr {$failures ? 1 : 0}]
