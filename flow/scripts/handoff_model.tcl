source [file join [file dirname [info script]] common.tcl]

# One corner alone: write_timing_model takes the latest arrival over every corner loaded, so a fast
# view written beside the slow corner would carry the slow clock-to-output delays.
set corner [setting HANDOFF_CORNER]
define_corners $corner
foreach lib [setting HANDOFF_LIB_FILES] {
  read_liberty -corner $corner $lib
}
read_db [setting STAGE_IN]

# CONSTRAINTS
# write_timing_model counts the delay of a port's driving cell into every arc of that port, and for a
# clock port into every arc of its clock (0.29 ns at slow for clk_dsp), while the top level times its
# own driver into the pin again. The drivers are therefore taken out, and each input keeps the
# transition that its driver gave it at sign-off.
set sdc [open [setting HANDOFF_SDC]]
set lines [split [read $sdc] "\n"]
close $sdc
set model_sdc [setting HANDOFF_WORK]/model_$corner.sdc
set out [open $model_sdc w]
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $out $line
}
close $out
if {!$dropped} {
  error "no driving cell in [setting HANDOFF_SDC]"
}
puts "$dropped driving cells left out of $model_sdc"
read_sdc $model_sdc
source [setting HANDOFF_SLEWS]

read_spef -corner $corner [setting HANDOFF_SPEF]

# MODEL
write_timing_model -library_name quillback_dfe_$corner -cell_name [setting DESIGN_NAME] [setting HANDOFF_LIBERTY_OUT]
puts "$corner: [setting HANDOFF_LIBERTY_OUT] written"
