source [file join [file dirname [info script]] common.tcl]

load_stage

# Metal2 is left with a third of its tracks, so that pin access stays easy for the detailed router.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} [setting GRT_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion [setting REPORT_DIR]/grt_trial.congestion
set failed [catch {global_route -congestion_report_file $congestion -allow_congestion -verbose} message]
estimate_parasitics -global_routing

report_stage grt_trial
set out [open [setting REPORT_DIR]/grt_trial.rpt a]
if {$failed} {
  puts $out "global route stopped: $message"
}
puts $out "overflow markers written to $congestion"
close $out
