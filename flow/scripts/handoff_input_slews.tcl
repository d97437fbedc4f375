source [file join [file dirname [info script]] common.tcl]

set corner [setting HANDOFF_CORNER]
define_corners $corner
foreach lib [setting HANDOFF_LIB_FILES] {
  read_liberty -corner $corner $lib
}
read_db [setting STAGE_IN]
read_sdc [setting HANDOFF_SDC]
read_spef -corner $corner [setting HANDOFF_SPEF]

# SLEWS AT THE INPUTS
# The transition that each input's driving cell gives at its pin, with the routed load behind the pin.
set out [open [setting HANDOFF_SLEWS_OUT] w]
set count 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach min_max {min max} {
    foreach edge {rise fall} {
      set slew [get_property $port slew_${min_max}_$edge]
      puts $out [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $min_max $slew $name]
    }
  }
  incr count
}
close $out
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    puts [format "%s: %s slew %.3f ns rise, %.3f ns fall" $corner [get_full_name $port] \
      [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
}
puts "$corner: slews of $count inputs written to [setting HANDOFF_SLEWS_OUT]"
