# The pins of a net, and the master and place of a cell, to find what an ECO changed.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Cells that the repairs left alone are locked, so that only new and resized cells move.
proc legalize_changed {before label} {
  set locked {}
  set changed 0
  set added 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    if {[dict get $before $name] ne [cell_state $inst]} {
      incr changed
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "$label: $added cells added, $changed cells resized, [llength $locked] locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set violations [check_placement -verbose -report_file_name [setting REPORT_DIR]/[string map {" " _} $label].placement]
  if {$violations ne "" && $violations != 0} {
    error "$violations placement violations"
  }
}
