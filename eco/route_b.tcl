source [file join [file dirname [info script]] .. flow scripts common.tcl]

set ::clock_tree_built 1
load_stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CHANGED NETS
set changed [dict create]
foreach path [setting ECO_NETS] {
  set file [open $path]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      dict set changed $name $net
    }
  }
  close $file
}
set unrouted 0
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
  }
}
puts "route B: [dict size $changed] changed nets, $unrouted nets with loads and no wires"

# DETAILED ROUTE
# The database keeps the wires that the router wrote for stepping A, since no extraction has run on it, so
# the router reads them as they are and lays the nets without wires. Where those cross stepping A's wires
# it moves some of them too (about 200 nets on the first build, half of them clock nets). The database is
# never extracted before it is saved, because the extraction rewrites every wire as one chain from its
# driver. A database whose nets are all routed goes straight on to the antenna check.
if {$unrouted} {
  set start [clock seconds]
  detailed_route -output_drc [setting REPORT_DIR]/route_b.drc -droute_end_iter [setting DRT_END_ITERATION] -verbose 1
  puts "route B: detailed route took [expr {[clock seconds] - $start}] s"
}

# ANTENNAS
# repair_antennas -jumper_only works on global routes, so after detailed routing it finds the violations
# and reported no jumper on the first build (8 nets found). The violations are reported here instead.
set violations [check_antennas -report_file [setting REPORT_DIR]/route_b.antenna]
puts "route B: $violations antenna violations"

save_stage
