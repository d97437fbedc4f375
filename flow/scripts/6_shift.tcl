source [file join [file dirname [info script]] common.tcl]

# SHIFT MODE ON THE FINAL DESIGN
# The final database with the shift constraints and the extracted wires of the final stage: slew,
# capacitance and fanout must be met, and hold and removal (the asynchronous group) at both corners.
set ::clock_tree_built 1
set ::env(FLOW_SDC) [setting SHIFT_SDC]
load_stage
set final [file rootname [setting STAGE_IN]]
foreach corner {slow fast} {
  read_spef -corner $corner $final.$corner.spef
}

set report [setting REPORT_DIR]/6_shift.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 1000 > $report
if {[eco_stepping]} {
  set electrical [lindex [listed_violations $report] 0]
} else {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [sta::max_fanout_violation_count]}]
}
report_check_types -violators -min_delay -removal -max_count 1000 >> $report
set hold {}
foreach corner {slow fast} {
  foreach group {clk_dsp hclk asynchronous} {
    set result [group_slack $group $corner min]
    if {$result eq ""} {
      error "6_shift: no hold paths in $group at $corner"
    }
    lassign $result worst total failing count
    if {[eco_stepping]} {
      set failing [changed_failing_ends $group $corner min]
    }
    lappend hold [format "%s %s %.3f ns, %d of %d failing" $group $corner $worst $failing $count]
    if {$failing} {
      lappend misses "$group at $corner"
    }
  }
}
puts "6_shift: $electrical slew, capacitance or fanout violations; hold and removal [join $hold {; }]"
if {$electrical || [info exists misses]} {
  error "6_shift: shift mode not met, see $report"
}
