# SHIFT MODE
# The func constraints time no hold or removal from dsp_rst_n, which test mode takes around its synchronizer,
# and no net that only shift switches. The stages from the routed repair on also read the shift constraints,
# as two more scenes at the slow and fast corners.
proc define_shift_scenes {} {
  set_mode shift
  define_scene shift_slow -mode shift -liberty [setting SLOW_LIB_FILES]
  define_scene shift_fast -mode shift -liberty [setting FAST_LIB_FILES]
  set_mode default
  set ::shift_scenes {shift_slow slow shift_fast fast}
}

proc read_shift_constraints {} {
  read_sdc -mode shift [setting SHIFT_SDC]
  set_mode shift
  set_timing_derate -early [setting OCV_EARLY]
  set_timing_derate -late [setting OCV_LATE]
  set_mode default
  set rc [open [setting PLATFORM_DIR]/setRC.tcl]
  set lines [split [read $rc] "\n"]
  close $rc
  foreach {scene scale} {shift_slow 1.12 shift_fast 0.88} {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
        set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $scene
      } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
        set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $scene
      }
    }
  }
}

proc load_stage_both_modes {} {
  read_libraries
  define_shift_scenes
  read_db [setting STAGE_IN]
  read_constraints
  read_shift_constraints
}

# Slew, capacitance and fanout over their limits, by mode, from the extracted wires. The detail goes to
# the stage's report and the counts are returned as a dict.
proc electrical_by_mode {label} {
  set counts [dict create]
  foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
    set path [setting REPORT_DIR]/$label.electrical_$mode
    report_check_types -scenes $scenes -violators -max_slew -max_capacitance -max_fanout -max_count 1000 > $path
    set found 0
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {\(VIOLATED\)} $line]} {
        incr found
      }
    }
    close $stream
    dict set counts $mode $found
    puts "$label: $found slew, capacitance and fanout violations in $mode, listed in $path"
  }
  return $counts
}
