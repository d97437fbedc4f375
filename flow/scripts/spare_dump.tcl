source [file join [file dirname [info script]] common.tcl]

read_db [setting STAGE_IN]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
  return "\[[join $items ,]\]"
}

proc center {inst} {
  lassign [inst_box $inst] left bottom right top
  return [list [format %.3f [expr {($left + $right) / 2}]] [format %.3f [expr {($bottom + $top) / 2}]]]
}

# Fill, decap, antenna and tap cells. The kit has no tap cells at present.
proc is_physical {inst} {
  return [expr {[cell_class $inst] eq "physical" || [regexp {^sg13g2_tap} [[$inst getMaster] getName]]}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# NET TRACES

# Back from a clock pin to its port, through buffers, inverters and clock gates
proc clock_trace {iterm} {
  set net [$iterm getNet]
  set leaf ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $depth $leaf "open"]
    }
    set port [input_port $net]
    if {$port ne ""} {
      return [list $port $depth $leaf ""]
    }
    set source [net_driver $net]
    if {$source eq "NULL"} {
      return [list "" $depth $leaf "[$net getName] has no driver"]
    }
    set cell [$source getInst]
    switch [cell_class $cell] {
      clock_gate {set next [$cell findITerm CLK]}
      buffer_inverter {set next [first_input $cell]}
      default {
        return [list "" $depth $leaf "[$net getName] is driven by [pin_name $source] ([[$cell getMaster] getName])"]
      }
    }
    if {$leaf eq ""} {
      set leaf [$cell getName]
    }
    set net [$next getNet]
  }
  return [list "" $depth $leaf "more than 64 cells deep"]
}

# Back from a pin through buffers to a flop output, a port or other logic
proc source_trace {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return [list open ""]
    }
    set port [input_port $net]
    if {$port ne ""} {
      return [list port $port]
    }
    set source [net_driver $net]
    if {$source eq "NULL"} {
      return [list open [$net getName]]
    }
    set cell [$source getInst]
    if {[is_buffer $cell]} {
      set net [[first_input $cell] getNet]
      continue
    }
    if {[is_scan_flop [[$cell getMaster] getName]] && [[$source getMTerm] getName] eq "Q"} {
      return [list flop [$cell getName]]
    }
    return [list other [pin_name $source]]
  }
  return [list other "more than 16 buffers"]
}

# Forward from a net through buffers to scan data pins and output ports
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen 0
  while {[llength $pending] && $seen < 64} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr seen
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[is_buffer $cell]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [[$cell getMaster] getName]]} {
        lappend sinks [list flop [$cell getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
  }
  return $sinks
}

# What holds an input pin: a tie cell, a supply net or something else
proc tie_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return open
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return supply
  }
  set port [input_port $net]
  if {$port ne ""} {
    return "port $port"
  }
  set source [net_driver $net]
  if {$source eq "NULL"} {
    return "undriven [$net getName]"
  }
  set master [[[$source getInst] getMaster] getName]
  if {[regexp {^sg13g2_tie(hi|lo)$} $master -> level]} {
    return tie$level
  }
  return "[pin_name $source] ($master)"
}

proc json_trace {kind name} {
  return "{\"kind\": [json_string $kind], \"name\": [json_string $name]}"
}

# SCAN CHAINS
# Each chain is followed from its scan input, one scan data pin at a time.
set chain_of [dict create]
set chains {}
foreach bterm [[block] getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  set problem ""
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $flops] > 1} {
      set problem "forks to [llength $flops] scan data pins after $length flops"
      break
    }
    if {![llength $flops]} {
      if {[llength $ports]} {
        set end [lindex $ports 0 1]
      } else {
        set problem "ends without an output port after $length flops"
      }
      break
    }
    set name [lindex $flops 0 1]
    if {[dict exists $chain_of $name]} {
      set problem "meets $name a second time"
      break
    }
    incr length
    dict set chain_of $name [list $index $length]
    set net [[[[block] findInst $name] findITerm Q] getNet]
  }
  if {$net eq "NULL" && $problem eq "" && $end eq ""} {
    set problem "breaks at an open scan output after $length flops"
  }
  lappend chains "{\"index\": $index, \"length\": $length, \"end\": [json_string $end],\
 \"problem\": [json_string $problem]}"
}

# CELLS
set classes {}
set areas [dict create]
set names {}
set xs {}
set ys {}
set class_index {}
set unplaced {}
set spares {}
foreach inst [[block] getInsts] {
  if {[is_macro $inst]} {
    continue
  }
  set master [$inst getMaster]
  set class [expr {[is_physical $inst] ? "physical" : [cell_class $inst]}]
  if {![dict exists $areas $class]} {
    dict set areas $class {0 0.0}
  }
  lassign [dict get $areas $class] count area
  dict set areas $class [list [incr count] [expr {$area + [master_area $master]}]]
  if {$class eq "physical"} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [json_string [$inst getName]]
    continue
  }
  lassign [center $inst] x y
  if {$class ne "spare"} {
    set position [lsearch -exact $classes $class]
    if {$position < 0} {
      set position [llength $classes]
      lappend classes $class
    }
    lappend names [json_string [$inst getName]]
    lappend xs $x
    lappend ys $y
    lappend class_index $position
    continue
  }

  # Spare cells
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs "[json_string [[$iterm getMTerm] getName]]: [json_string [tie_source $iterm]]"
    }
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  set fields [list "\"name\": [json_string [$inst getName]]" "\"master\": [json_string [$master getName]]" \
    "\"at\": \[$x,$y\]" "\"area\": [format %.4f [master_area $master]]" "\"inputs\": {[join $inputs ,]}" \
    "\"loads\": $loads"]
  if {[is_scan_flop [$master getName]]} {
    lassign [clock_trace [$inst findITerm CLK]] root depth leaf stop
    lappend fields "\"clock\": {\"root\": [json_string $root], \"depth\": $depth, \"leaf\": [json_string $leaf],\
 \"stop\": [json_string $stop]}"
    lappend fields "\"scan_in\": [json_trace {*}[source_trace [$inst findITerm SCD]]]"
    lappend fields "\"scan_enable\": [json_trace {*}[source_trace [$inst findITerm SCE]]]"
    set sinks [lmap sink [scan_sinks [[$inst findITerm Q] getNet]] {json_trace {*}$sink}]
    lappend fields "\"scan_out\": [json_list $sinks]"
    set chain null
    if {[dict exists $chain_of [$inst getName]]} {
      set chain "\[[join [dict get $chain_of [$inst getName]] ,]\]"
    }
    lappend fields "\"chain\": $chain"
  }
  lappend spares "{[join $fields {, }]}"
}

# OUTPUT
set out [open [setting DUMP_OUT] w]
set fields {}
lappend fields "\"database\": [json_string [setting STAGE_IN]]"
set entries {}
dict for {class entry} $areas {
  lassign $entry count area
  lappend entries "[json_string $class]: {\"count\": $count, \"area\": [format %.4f $area]}"
}
lappend fields "\"areas\": {[join $entries {, }]}"
lappend fields "\"classes\": [json_list [lmap class $classes {json_string $class}]]"
lappend fields "\"cells\": {\"name\": [json_list $names],\n\"x\": [json_list $xs],\n\"y\": [json_list $ys],\
\n\"class\": [json_list $class_index]}"
lappend fields "\"unplaced\": [json_list $unplaced]"
lappend fields "\"chains\": [json_list $chains]"
lappend fields "\"spares\": \[\n[join $spares ",\n"]\n\]"
puts $out "{\n[join $fields ",\n"]\n}"
close $out
puts "[llength $names] cells, [llength $spares] spares and [llength $chains] scan chains written to [setting DUMP_OUT]"
