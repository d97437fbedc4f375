source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco.tcl]

# OPEN NETS ON A FINAL DATABASE
# Run 11's final database reached sign-off with four clock nets that had never been routed. They are made
# anew inside an incremental global route, so that they get guides, and the detailed router lays them
# beside the wires it already wrote.
set ::clock_tree_built 1
load_stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} [setting GRT_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -start_incremental
renew_unrouted_nets "open nets"
global_route -end_incremental -congestion_report_file [setting REPORT_DIR]/route_open_nets.congestion

detailed_route -output_drc [setting REPORT_DIR]/route_open_nets.drc -droute_end_iter [setting DRT_END_ITERATION] -verbose 1

if {[check_antennas -report_file [setting REPORT_DIR]/route_open_nets.antenna]} {
  error "open nets: antenna violations after routing, see route_open_nets.antenna"
}
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  error "open nets: [llength $unrouted] nets still without wires, first [[lindex $unrouted 0] getName]"
}
save_stage
