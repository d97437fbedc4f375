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

# Placement of every cell and the pins of every net, before a repair
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set nets [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [net_signature $net]
  }
  return [list $cells $nets]
}

# Every net whose pins changed, or whose cells moved or changed, loses its wires and gets new guides.
proc eco_reroute_changed {snapshot label} {
  lassign $snapshot before_cells before_nets
  set dirty [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
      dict set dirty $name $net
    }
  }
  set rewired 0
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "$label: [dict size $dirty] nets changed, $rewired of them lost their wires"
  global_route -end_incremental -congestion_report_file [setting REPORT_DIR]/$label.congestion
}

# Extraction orders every wire into one chain from its driver and drops the router's minimum-area
# patches, and this detailed router reads a turn in such a chain as a diagonal segment (DRT-1010). Every
# net that an ECO left alone therefore gets back the wires that the router wrote, from the routed database
# the ECO started from, opcode by opcode. Any other wire is taken out, so that the router lays it again.
proc copy_wire {source net} {
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set decoder [odb::dbWireDecoder]
  $decoder begin $source
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [[block] findNonDefaultRule [[[$decoder getRule] getNonDefaultRule] getName]]
          $encoder newPath $layer $type [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer $type
        }
      } \
      $::odb::dbWireDecoder_POINT {
        $encoder addPoint {*}[$decoder getPoint]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        $encoder addPoint {*}[$decoder getPoint_ext]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
      } \
      $::odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        $encoder addRect [$source getData $index] [$source getData [expr {$index + 1}]] \
          [$source getData [expr {$index + 2}]] [$source getData [expr {$index + 3}]]
      } \
      default {
        # Junctions and terminal marks come only from other writers, so such a net is routed again.
        $encoder clear
        odb::dbWire_destroy $wire
        return 0
      }
  }
  $encoder end
  return 1
}

proc restore_routed_wires {routed_path label} {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $routed_path
  set routed_block [[$routed_db getChip] getBlock]
  set kept 0
  set stripped 0
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set source [$routed_block findNet [$net getName]]
    if {$source ne "NULL" && [$source getWire] ne "NULL" && [net_signature $source] eq [net_signature $net]
        && [copy_wire [$source getWire] $net]} {
      incr kept
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr stripped
  }
  odb::dbDatabase_destroy $routed_db
  puts "$label: $kept nets keep the router's wires, $stripped more lose theirs"
}

# Signal nets with two or more terminals and no wire
proc unrouted_nets {} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# Joining a pin again does not bring a net into the incremental global route, and a net that it does not
# know gets no guides. Each net without a wire is therefore made anew, with its name, type and pins, inside
# the incremental window. Call between global_route -start_incremental and -end_incremental.
proc renew_unrouted_nets {label} {
  set names {}
  foreach net [unrouted_nets] {
    set name [$net getName]
    set type [$net getSigType]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    odb::dbNet_destroy $net
    set net [odb::dbNet_create [block] $name]
    $net setSigType $type
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach bterm $bterms {
      $bterm connect $net
    }
    lappend names $name
  }
  puts "$label: [llength $names] nets without wires made anew for routing: [join [lrange $names 0 9] {, }]"
}

# CLOCK SINKS ON LONG NETS
# Sign-off holds every clock pin to 150 ps of slew at the typical corner, which the flow does not time. On
# run 11 a clock gate shared a leaf net with two SRAM clock buffers 2 mm from its buf_16 and saw 380 ps at
# typical. A sink whose slew at the slow corner is over CLOCK_SINK_SLEW gets a buffer of its own at its pin.
# insert_buffer is used rather than database edits, so that the repairs estimate the new nets' wires
# instead of timing them as bare pins. Call inside the incremental global route.
proc buffer_slow_clock_sinks {label} {
  set sinks {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [cell_class $inst] in {buffer_inverter physical tie}} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= [setting CLOCK_SINK_SLEW]} {
        continue
      }
      # An SRAM's origin lies up to 780 um from its clock pin, so the buffer goes to the pin itself. On run 19
      # a buffer at the origin left two SRAM clock pins over the threshold, and a second one followed.
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      lappend sinks [list $pin [$net getName] $slew $x $y]
    }
  }
  set buffered 0
  foreach sink $sinks {
    lassign $sink pin net_name slew x y
    set name clkbuf_fix_[incr buffered]
    insert_buffer -buffer_cell [setting CLOCK_SINK_BUFFER] -net [get_nets $net_name] -load_pins [list $pin] \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
    puts [format "%s: %s on %s at %.3f ns of slew gets %s" $label [get_full_name $pin] $net_name $slew $name]
  }
  puts "$label: $buffered given buffers of their own for slew"
}
