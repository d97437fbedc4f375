source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# DETAILED ROUTE
detailed_route -output_drc [setting REPORT_DIR]/5_drt.drc -droute_end_iter [setting DRT_END_ITERATION] -verbose 1

# A diode that the router cannot reach is repaired once more, and the changed nets are routed again.
if {![check_antennas -report_file [setting REPORT_DIR]/5_drt.antenna]} {
  puts "no antenna violations after detailed routing"
} else {
  remove_fillers
  repair_antennas [setting ANTENNA_DIODE] -iterations 3 -ratio_margin [setting ANTENNA_MARGIN]
  detailed_placement
  filler_placement [setting FILL_CELLS]
  detailed_route -output_drc [setting REPORT_DIR]/5_drt_antenna.drc -droute_end_iter [setting DRT_END_ITERATION] \
    -verbose 1
  check_antennas -report_file [setting REPORT_DIR]/5_drt.antenna
}

save_stage
report_stage 5_drt
