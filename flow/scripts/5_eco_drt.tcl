source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco.tcl]

set ::clock_tree_built 1
load_stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# DETAILED ROUTE
# This OpenROAD's detailed router misreads the routed wires of a database. It stopped with DRT-1010 on 56
# nets that it took for diagonal, and with those nets' wires taken out it found 908,808 markers in its first
# pass. Every signal net is therefore routed afresh from its global-route guides, with the fill in place.
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
filler_placement [setting FILL_CELLS]
detailed_route -output_drc [setting REPORT_DIR]/5_eco_drt.drc -droute_end_iter [setting DRT_END_ITERATION] -verbose 1

# ANTENNAS
# One round of diodes left two nets over the ratio on run 08, so up to three rounds are made.
set round 0
while {[incr round] <= [setting ANTENNA_ROUNDS] && [check_antennas -report_file [setting REPORT_DIR]/5_eco_drt.antenna]} {
  set before_diodes [dict create]
  foreach inst [[block] getInsts] {
    dict set before_diodes [$inst getName] [cell_state $inst]
  }
  remove_fillers
  repair_antennas [setting ANTENNA_DIODE] -iterations 1 -ratio_margin [setting ANTENNA_MARGIN]
  legalize_changed $before_diodes "ECO antennas"
  filler_placement [setting FILL_CELLS]
  detailed_route -output_drc [setting REPORT_DIR]/5_eco_drt_antenna.drc -droute_end_iter [setting DRT_END_ITERATION] \
    -verbose 1
}
check_antennas -report_file [setting REPORT_DIR]/5_eco_drt.antenna

save_stage

extract_routed [file rootname [setting STAGE_OUT]].spef
report_electrical 5_eco_drt
report_stage 5_eco_drt
