source [file join [file dirname [info script]] common.tcl]

load_stage

detailed_placement
optimize_mirroring

# check_placement stops on a violation; a returned count is checked too.
set violations [check_placement -verbose -report_file_name [setting REPORT_DIR]/3_dpl.placement]
if {$violations ne "" && $violations != 0} {
  error "$violations placement violations"
}

estimate_parasitics -placement

save_stage
report_stage 3_dpl

# STATIC DROP
# Vectorless estimate: Liberty power at the default activity, fed over every TopMetal1 pin as signoff does.
set supply [setting IR_SUPPLY]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set out [open [setting REPORT_DIR]/3_dpl.rpt a]
puts $out "static drop at slow, default activity, [format %.3f [expr {[lindex [sta::design_power [sta::find_scene slow]] 3] * 1e3}]] mW"
foreach net {VDD VSS} {
  set file [setting REPORT_DIR]/3_dpl_$net.voltage
  analyze_power_grid -net $net -corner slow -voltage_file $file
  set worst 0.0
  set voltages [open $file]
  while {[gets $voltages line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict [string trim $value]]} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply - $value : $value}]
    set worst [expr {max($worst, $drop)}]
  }
  close $voltages
  puts $out [format "  %-4s worst %.2f mV, %.2f%% of %.2f V" $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $supply]
}
close $out
