# ANTENNA ESTIMATE ON GUIDES
# repair_antennas puts in no jumper once any net of the design is routed in detail, so the changed nets
# get their jumpers on the guides here. A guide is {level x0 y0 x1 y1 via_level term jumper}.
proc init_antenna_estimate {} {
  set ::dbu [[block] getDbUnitsPerMicron]
  set grid [[[block] getGCellGrid] getGridX]
  set ::tile [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set ::wire_width 0.2                   ;# Metal2 to Metal5, um
  set ::top_level 5
  set ::horizontal {}
  for {set level 0} {$level <= $::top_level} {incr level} {
    set layer [[ord::get_db_tech] findRoutingLayer [expr {max($level, 1)}]]
    lappend ::horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  }

  set ::gate_area [dict create]
  set file [open [setting SC_LEF]]
  foreach line [split [read $file] "\n"] {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set ::gate_area $macro/$pin $area
    }
  }
  close $file
}

proc read_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [[$guide getViaLayer] getRoutingLevel] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}

proc boxes_overlap {a b} {
  lassign $a -> ax0 ay0 ax1 ay1
  lassign $b -> bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Metal of a guide in um2, taken along its layer's direction from the centre of its first cell to that of its last
proc guide_metal {guide} {
  lassign $guide level x0 y0 x1 y1
  if {$level < 2} {
    return 0.0
  }
  set run [expr {[lindex $::horizontal $level] ? $x1 - $x0 : $y1 - $y0}]
  return [expr {max($run - $::tile, $::tile / 2.0) / $::dbu * $::wire_width}]
}

# The worst cumulative ratio over the net's gates, counted at each layer up to the one that joins a driver,
# since every driver of the kit has more than 0.16 um2 of diffusion. A pin joins the lowest guide over it.
proc guide_antenna_ratio {net guides} {
  set count [llength $guides]
  set adjacent [lrepeat $count {}]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {abs([lindex $guides $i 0] - [lindex $guides $j 0]) <= 1 && [boxes_overlap [lindex $guides $i] [lindex $guides $j]]} {
        lset adjacent $i [concat [lindex $adjacent $i] $j]
        lset adjacent $j [concat [lindex $adjacent $j] $i]
      }
    }
  }

  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin [list 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set best -1
    for {set i 0} {$i < $count} {incr i} {
      if {[boxes_overlap [lindex $guides $i] $pin] && ($best < 0 || [lindex $guides $i 0] < [lindex $guides $best 0])} {
        set best $i
      }
    }
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {$best < 0} {
      continue
    } elseif {[$iterm isOutputSignal]} {
      lappend pins $best driver 0.0
    } elseif {[dict exists $::gate_area $key]} {
      lappend pins $best gate [dict get $::gate_area $key]
    }
  }

  set worst 0.0
  foreach {start kind area} $pins {
    if {$kind ne "gate"} {
      continue
    }
    set cumulative 0.0
    for {set level 2} {$level <= $::top_level} {incr level} {
      set seen [dict create $start 1]
      set queue [list $start]
      while {[llength $queue]} {
        set queue [lassign $queue i]
        foreach j [lindex $adjacent $i] {
          if {![dict exists $seen $j] && [lindex $guides $j 0] <= $level} {
            dict set seen $j 1
            lappend queue $j
          }
        }
      }
      set gates 0.0
      set driven 0
      foreach {pin pin_kind pin_area} $pins {
        if {[dict exists $seen $pin]} {
          set gates [expr {$gates + $pin_area}]
          set driven [expr {$driven || $pin_kind eq "driver"}]
        }
      }
      if {$driven} {
        break
      }
      set metal 0.0
      foreach i [dict keys $seen] {
        if {[lindex $guides $i 0] == $level} {
          set metal [expr {$metal + [guide_metal [lindex $guides $i]]}]
        }
      }
      set cumulative [expr {$cumulative + $metal / $gates}]
      set worst [expr {max($worst, $cumulative)}]
    }
  }
  return $worst
}

# JUMPERS ON GUIDES
# Each run on Metal2 or Metal3 longer than one cell moves two layers up, to the layer of the same
# direction. Its end cells, and the cells where another guide of the net meets it, keep the lower layer
# and get the layer between, so every branch reaches the jumper through a via stack.
proc jumper_guides {guides} {
  set result {}
  foreach guide $guides {
    lassign $guide level x0 y0 x1 y1
    set horizontal [lindex $::horizontal $level]
    set span [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
    if {$level < 2 || $level + 2 > $::top_level || $span <= $::tile} {
      lappend result $guide
      continue
    }
    set cells {}
    for {set offset 0} {$offset < $span} {incr offset $::tile} {
      if {$horizontal} {
        lappend cells [list $level [expr {$x0 + $offset}] $y0 [expr {min($x0 + $offset + $::tile, $x1)}] $y1]
      } else {
        lappend cells [list $level $x0 [expr {$y0 + $offset}] $x1 [expr {min($y0 + $offset + $::tile, $y1)}]]
      }
    }
    set joints [list [lindex $cells 0] [lindex $cells end]]
    foreach cell [lrange $cells 1 end-1] {
      foreach other $guides {
        if {$other ne $guide && [boxes_overlap $cell $other]} {
          lappend joints $cell
          break
        }
      }
    }
    lappend result [list [expr {$level + 2}] $x0 $y0 $x1 $y1 [expr {$level + 2}] 0 1]
    foreach cell $joints {
      lassign $cell -> cx0 cy0 cx1 cy1
      lappend result [list $level $cx0 $cy0 $cx1 $cy1 [expr {$level + 1}] 0 0]
      lappend result [list [expr {$level + 1}] $cx0 $cy0 $cx1 $cy1 [expr {$level + 2}] 0 0]
    }
  }
  return $result
}

proc write_guides {net guides} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide level x0 y0 x1 y1 via term jumper
    set layer [[ord::get_db_tech] findRoutingLayer $level]
    set via_layer [[ord::get_db_tech] findRoutingLayer $via]
    set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $created setIsConnectedToTerm $term
    $created setIsJumper $jumper
  }
}


# Nets above half the limit get jumpers where these lower their estimate. A net driven from a port has
# no diffusion to protect it, and jumpers only move its metal up, so it is left as routed.
proc jumper_unrouted_nets {nets label} {
  set estimate_limit 100
  set jumpered 0
  foreach net $nets {
    set name [$net getName]
    if {[$net getWire] ne "NULL" || ![llength [$net getGuides]]} {
      continue
    }
    set guides [read_guides $net]
    set before [guide_antenna_ratio $net $guides]
    if {$before <= $estimate_limit} {
      continue
    }
    set jumpers [jumper_guides $guides]
    set after [guide_antenna_ratio $net $jumpers]
    if {$after < $before} {
      write_guides $net $jumpers
      incr jumpered
    }
    puts [format "%s: %-40s estimated ratio %6.1f, %6.1f with jumpers%s" $label $name $before $after \
      [expr {$after < $before ? "" : ", left as routed"}]]
  }
  puts "$label: $jumpered nets get jumpers on their guides"
}
