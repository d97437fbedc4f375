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
# the router reads them as they are and lays only the nets without wires. It is never extracted before it
# is saved, because the extraction rewrites every wire as one chain from its driver.
set start [clock seconds]
detailed_route -output_drc [setting REPORT_DIR]/route_b.drc -droute_end_iter [setting DRT_END_ITERATION] -verbose 1
puts "route B: detailed route took [expr {[clock seconds] - $start}] s"
write_db [file rootname [setting STAGE_OUT]].routed.odb

# ANTENNAS
# Antennas are mended by routing alone: the global route takes jumpers to a higher layer on each net over
# the ratio, and the router lays those nets again. A diode would be a new cell.
set round 0
while {[incr round] <= [setting ANTENNA_ROUNDS] && [check_antennas -report_file [setting REPORT_DIR]/route_b.antenna]} {
  repair_antennas [setting ANTENNA_DIODE] -jumper_only -iterations 1 -ratio_margin [setting ANTENNA_MARGIN]
  detailed_route -output_drc [setting REPORT_DIR]/route_b_antenna.drc -droute_end_iter [setting DRT_END_ITERATION] \
    -verbose 1
}
set violations [check_antennas -report_file [setting REPORT_DIR]/route_b.antenna]
puts "route B: $violations antenna violations after [expr {$round - 1}] rounds of jumpers"

save_stage
