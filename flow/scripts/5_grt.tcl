source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage
set_dont_use [setting DONT_USE_CELLS]

# GLOBAL ROUTE
# Metal2 keeps a third of its tracks free so that the detailed router can reach the Metal1 pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} [setting GRT_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow left after the router's own iterations is reported and left to the detailed router, so that
# the run goes on to a routed database that shows where the crowding is.
global_route -congestion_report_file [setting REPORT_DIR]/5_grt.congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 5_grt_before_repair

# REPAIR ON ROUTED WIRES
# The margins cover the long nets whose detailed route comes out longer than their guides. On run 08,
# 28 slew and 38 capacitance misses were found only in the extraction.
# Delay cells are kept for hold repair, since the repair took them as fanout buffers on run 09.
set_dont_use [concat [setting DONT_USE_CELLS] sg13g2_dlygate*]
repair_design -verbose -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [setting REPORT_DIR]/5_grt_design.congestion

estimate_parasitics -global_routing
repair_timing -setup -verbose -setup_margin [setting GRT_SETUP_MARGIN] -repair_tns [setting TNS_END_PERCENT]
remove_rebuffer_chains
repair_timing -setup -verbose -setup_margin [setting GRT_SETUP_MARGIN] -repair_tns [setting TNS_END_PERCENT] -skip_buffering
unset_dont_use sg13g2_dlygate*
repair_timing -hold -verbose -hold_margin [setting HOLD_MARGIN] -max_buffer_percent [setting HOLD_BUFFER_PERCENT]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [setting REPORT_DIR]/5_grt_timing.congestion

# ANTENNAS
repair_antennas [setting ANTENNA_DIODE] -iterations 5 -ratio_margin [setting ANTENNA_MARGIN]
set violations [check_placement -verbose -report_file_name [setting REPORT_DIR]/5_grt.placement]
if {$violations ne "" && $violations != 0} {
  error "$violations placement violations"
}
check_antennas -report_file [setting REPORT_DIR]/5_grt.antenna

# FILL
# Fill goes in before detailed routing, so that the router sees it. The kit's decap cells stay out.
filler_placement [setting FILL_CELLS]

estimate_parasitics -global_routing
save_stage
report_stage 5_grt
