source [file join [file dirname [info script]] common.tcl]

set corner [setting HANDOFF_CORNER]
define_corners $corner
foreach lib [setting HANDOFF_LIB_FILES] {
  read_liberty -corner $corner $lib
}

# DESIGN
# The flat side is the final netlist with its extraction; the model side is the Liberty model alone,
# instantiated in a top module with the same ports.
set side [setting HANDOFF_SIDE]
if {$side eq "flat"} {
  read_verilog [setting HANDOFF_NETLIST]
  link_design [setting DESIGN_NAME]
  read_spef -corner $corner [setting HANDOFF_SPEF]
} elseif {$side eq "model"} {
  read_liberty -corner $corner [setting HANDOFF_MODEL]
  read_verilog [setting HANDOFF_WRAPPER]
  link_design [setting HANDOFF_WRAPPER_TOP]
} else {
  error "HANDOFF_SIDE is $side, not flat or model"
}

# CONTEXT
# Both sides take the clocks, loads and mode pins of the constraints, and no derating, uncertainty or port
# budget, since the models carry none of them. In the model context every input has the transition that
# the model was written with; in the driven context a driving cell of the constraints drives it.
set context [setting HANDOFF_CONTEXT]
set commands {create_clock set_propagated_clock set_case_analysis set_load}
if {$context eq "driven"} {
  lappend commands set_driving_cell
} elseif {$context ne "model"} {
  error "HANDOFF_CONTEXT is $context, not model or driven"
}
set sdc [open [setting HANDOFF_SDC]]
set kept 0
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^(\w+) } $line -> command] && $command in $commands} {
    eval $line
    incr kept
  }
}
close $sdc
if {$context eq "model"} {
  source [setting HANDOFF_SLEWS]
}
puts "$side: $kept context lines from [setting HANDOFF_SDC], $context context"

set arcs {}
foreach arc [setting HANDOFF_ARCS] {
  lassign [split $arc :] port kind clock
  if {[get_ports -quiet $port] eq ""} {
    puts "missing $port $kind $clock: no such port"
    continue
  }
  if {$kind in {setup hold}} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } elseif {$kind in {late early}} {
    set_output_delay 0 -clock $clock [get_ports $port]
  } else {
    error "arc kind $kind of $port is not setup, hold, late or early"
  }
  lappend arcs [list $port $kind $clock]
}

# FIGURES
# setup is the period less the setup slack, hold the negated hold slack, late and early the latest and
# earliest arrival at an output, each from the clock edge at the source. The data arrival is printed
# beside it as the path's delay.
foreach arc $arcs {
  lassign $arc port kind clock
  set delay [expr {$kind in {setup late} ? "max" : "min"}]
  if {$kind in {setup hold}} {
    set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    puts "missing $port $kind $clock: no path"
    continue
  }
  set path_end [lindex $ends 0]
  set slack [path_slack $path_end]
  set period [sta::time_sta_ui [[get_clocks $clock] period]]
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  switch $kind {
    setup {set value [expr {$period - $slack}]}
    hold {set value [expr {-$slack}]}
    default {set value $arrival}
  }
  puts [format "figure %s %s %s %.4f %.4f %s" $port $kind $clock $value $arrival [get_full_name [$path_end pin]]]
}
