source [file join [file dirname [info script]] common.tcl]

load_stage
set failures 0

proc verdict {name problems} {
  if {[llength $problems]} {
    puts "ci: FAIL $name"
    foreach problem [lrange $problems 0 49] {
      puts "  $problem"
    }
    incr ::failures
  } else {
    puts "ci: pass $name"
  }
}

# CONSTRAINTS
proc timing_problems {no_input_delay no_output_delay others} {
  set problems {}
  foreach error [sta::check_timing_cmd $no_input_delay $no_output_delay $others $others $others $others $others] {
    lappend problems [lindex $error 0]
    foreach object [lrange $error 1 20] {
      lappend problems "  $object"
    }
  }
  return $problems
}
verdict "check_setup (unconstrained endpoints, unclocked registers, clocks, loops)" [timing_problems 0 0 1]

# The asynchronous reset has a bounded maximum delay instead of a port delay, so it is listed, not failed.
foreach line [timing_problems 1 1 0] {
  puts "ci: note $line"
}

# MACROS
set problems {}
set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid]}]
lassign [core_box] core_left core_bottom core_right core_top
set halo [setting FP_MACRO_HALO]
set boxes {}
dict for {role inst} [memories] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid at ([um [$box xMin]], [um [$box yMin]])"
  }
  lassign [inst_box $inst] left bottom right top
  if {$left < $core_left - 1e-6 || $bottom < $core_bottom - 1e-6 || $right > $core_right + 1e-6 || $top > $core_top + 1e-6} {
    lappend problems "$name lies outside the core"
  }
  foreach other $boxes {
    lassign $other other_name other_left other_bottom other_right other_top
    if {$left < $other_right + 2 * $halo && $other_left < $right + 2 * $halo
        && $bottom < $other_top + 2 * $halo && $other_bottom < $top + 2 * $halo} {
      lappend problems "$name and $other_name are closer than their halos"
    }
  }
  lappend boxes [list $name $left $bottom $right $top]
}

# No row, and so no standard cell, inside a macro's halo
foreach row [[block] getRows] {
  set row_box [$row getBBox]
  foreach box $boxes {
    lassign $box name left bottom right top
    if {[um [$row_box xMin]] < $right + $halo - 1e-6 && [um [$row_box xMax]] > $left - $halo + 1e-6
        && [um [$row_box yMin]] < $top + $halo - 1e-6 && [um [$row_box yMax]] > $bottom - $halo + 1e-6} {
      lappend problems "row [$row getName] enters the halo of $name"
    }
  }
}
verdict "macro placement (fixed, on grid, inside the core, halos clear)" $problems

# SUPPLIES
set problems {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file [setting REPORT_DIR]/ci_grid_$net.rpt} message]} {
    lappend problems "$net: $message"
  }
}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
verdict "supplies (every supply pin on VDD or VSS, grid connected)" $problems

if {$failures} {
  error "$failures CI checks failed"
}
