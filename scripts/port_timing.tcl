# ------------------------------------------------------------------------------
# port_timing.tcl  Worst setup and hold slack at each port
# ------------------------------------------------------------------------------

set view $::env(PORT_VIEW)
foreach name {PORT_DESIGN PORT_LIBS PORT_NETLIST PORT_SDC PORT_OUT} {
  if {![info exists ::env($name)]} {
    puts "port_timing: $name missing"
    exit 2
  }
}
set design $::env(PORT_DESIGN)

foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Block, flat with its parasitics
# ------------------------------------------------------------------------------
if {$view eq "block"} {
  read_verilog $::env(PORT_NETLIST)
  link_design $design
  read_spef $::env(PORT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(PORT_SDC)
}

# ------------------------------------------------------------------------------
# Model in a netlist of one instance
# ------------------------------------------------------------------------------
# The block's netlist gives the port declarations. The hand-off SDC is read
# without the lines that name inner pins or clocks, which a model lacks.
if {$view eq "model"} {
  set input [open $::env(PORT_NETLIST) r]
  set header ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      append header "$line\n"
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_IHPSG13_)} $line]} {
      break
    }
  }
  close $input
  set ports [list]
  foreach {- name} [regexp -all -inline {(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} $header] {
    lappend ports $name
  }
  set wrapper [file rootname $::env(PORT_OUT)]_context.v
  set output [open $wrapper w]
  puts $output "module model_context ([join $ports {, }]);"
  puts -nonewline $output $header
  puts $output "  $design u_model ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design model_context

  set input [open $::env(PORT_SDC) r]
  set text [string map {"\\\n" " "} [read $input]]
  close $input
  set kept {create_clock set_clock_uncertainty set_timing_derate set_driving_cell set_load set_case_analysis
            set_input_delay set_output_delay set_propagated_clock}
  foreach line [split $text "\n"] {
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$command in $kept || ($command eq "set" && [regexp {\[(get_ports|all_inputs|all_outputs)\M} $line])} {
      uplevel #0 $line
    }
  }
}

if {$view ni {block model}} {
  puts "port_timing: unknown view $view"
  exit 2
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Worst slack of each port
# ------------------------------------------------------------------------------
# A port without a timed path is written as none, so a missing arc shows
# against a port that has one.
proc worst {direction port delay} {
  set ends [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set best ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set other [expr {$direction eq "-from" ? [get_property $end endpoint] : [get_property $end startpoint]}]
      set best [list $slack [get_full_name $other]]
    }
  }
  return $best
}

set rows [list]
foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
  foreach {check delay} {setup max hold min} {
    lappend rows [list $port input $check {*}[worst -from [get_ports $port] $delay]]
  }
}
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
  foreach {check delay} {setup max hold min} {
    lappend rows [list $port output $check {*}[worst -to [get_ports $port] $delay]]
  }
}

set output [open $::env(PORT_OUT) w]
foreach row $rows {
  lassign $row port direction check slack other
  if {$slack eq ""} {
    puts $output [join [list $port $direction $check none -] "\t"]
  } else {
    puts $output [join [list $port $direction $check [format %.4f $slack] $other] "\t"]
  }
}
close $output
puts "port_timing: [llength $rows] rows in $::env(PORT_OUT)"
