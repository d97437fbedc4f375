source [file join [file dirname [info script]] .. flow scripts common.tcl]
source [file join [file dirname [info script]] antenna_guides.tcl]

# ROUTE AGAINST HELD WIRES
# Read from the DEF that holds stepping A's wires as special nets, so that global and detailed routing
# see only the nets without wires.
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def [setting HELD_DEF]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} [setting GRT_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [setting REPORT_DIR]/route_held.congestion

set unrouted {}
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    lappend unrouted $net
  }
}
puts "held route: [llength $unrouted] nets to route"
init_antenna_estimate
jumper_unrouted_nets $unrouted "held route"

# The held metal cannot move, so a marker against it can stay to the last iteration. The few that are
# left after eight are cleared by the router in the full database, where every wire may move.
set start [clock seconds]
detailed_route -output_drc [setting REPORT_DIR]/route_held.drc -droute_end_iter 8 -verbose 1
puts "held route: detailed route took [expr {[clock seconds] - $start}] s"
write_db [setting HELD_DB]
