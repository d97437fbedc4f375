source [file join [file dirname [info script]] common.tcl]

# Reads one database without timing and writes the facts that scripts/conformance.py judges, as JSON.
read_db [setting STAGE_IN]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {box} {
  return "\[[join [lmap value $box {format %.3f $value}] ,]\]"
}

proc json_list {items} {
  return "\[[join $items ,]\]"
}

set out [open [setting DUMP_OUT] w]
set die [[block] getDieArea]
set fields {}
lappend fields "\"die\": [json_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]]"
lappend fields "\"core\": [json_box [core_box]]"

# AREA
set twins [scan_twins]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[cell_class $inst] eq "physical"} {
    continue
  }
  incr cell_count
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $twins [$master getName]]} {
    set area [master_area [[ord::get_db] findMaster [dict get $twins [$master getName]]]]
  }
  set scan_area [expr {$scan_area + $area}]
}
lappend fields "\"cells\": {\"count\": $cell_count, \"area\": $cell_area, \"scan_area\": $scan_area, \"macro_area\": $macro_area}"

# MACROS
set macros {}
set halo_boxes {}
set halo [setting FP_MACRO_HALO]
foreach inst [[block] getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set box [inst_box $inst]
  lappend macros "{\"name\": [json_string [$inst getName]], \"master\": [json_string [[$inst getMaster] getName]],\
 \"orient\": [json_string [$inst getOrient]], \"status\": [json_string [$inst getPlacementStatus]], \"box\": [json_box $box]}"
  lassign $box left bottom right top
  lappend halo_boxes [list [$inst getName] [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
}
lappend fields "\"macros\": [json_list $macros]"

# Rows and placed cells that reach into a halo
set intruders {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] left bottom right top
  foreach halo_box $halo_boxes {
    lassign $halo_box name hl hb hr ht
    if {$left < $hr - 1e-3 && $right > $hl + 1e-3 && $bottom < $ht - 1e-3 && $top > $hb + 1e-3} {
      lappend intruders "{\"what\": [json_string "row [$row getName]"], \"macro\": [json_string $name]}"
    }
  }
}
foreach inst [[block] getInsts] {
  if {[is_macro $inst] || ![$inst isPlaced]} {
    continue
  }
  lassign [inst_box $inst] left bottom right top
  foreach halo_box $halo_boxes {
    lassign $halo_box name hl hb hr ht
    if {$left < $hr - 1e-3 && $right > $hl + 1e-3 && $bottom < $ht - 1e-3 && $top > $hb + 1e-3} {
      lappend intruders "{\"what\": [json_string "cell [$inst getName]"], \"macro\": [json_string $name]}"
    }
  }
}
lappend fields "\"halo_intruders\": [json_list [lrange $intruders 0 199]]"

# PINS
set pins {}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins "{\"name\": [json_string [$bterm getName]], \"layer\": [json_string [[$box getTechLayer] getName]],\
 \"box\": [json_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]}"
    }
  }
  if {![llength [$bterm getBPins]]} {
    lappend pins "{\"name\": [json_string [$bterm getName]], \"layer\": null, \"box\": null}"
  }
}
lappend fields "\"pins\": [json_list $pins]"

# LAYERS
set special [dict create]
set routed [dict create]
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          if {$layer ne "NULL"} {
            dict set special [$layer getName] 1
          }
        }
      } else {
        dict set special [[$sbox getTechLayer] getName] 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia]} {
        dict set routed [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set max_layer [[block] getMaxRoutingLayer]
set min_layer [[block] getMinRoutingLayer]
set tech [[ord::get_db] getTech]
proc layer_name {tech level} {
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == $level && [$layer getType] eq "ROUTING"} {
      return [$layer getName]
    }
  }
  return ""
}
lappend fields "\"layers\": {\"special\": [json_list [lmap name [dict keys $special] {json_string $name}]],\
 \"signal\": [json_list [lmap name [dict keys $routed] {json_string $name}]],\
 \"route_min\": [json_string [layer_name $tech $min_layer]], \"route_max\": [json_string [layer_name $tech $max_layer]]}"

# SRAM READ CAPTURE
proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set captures {}
foreach inst [[block] getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {_DOUT\[} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [center_of [$iterm getBBox]] pin_x pin_y
    set flops {}
    set logic {}
    set through {}
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [$load getSigType] in {POWER GROUND}} {
          continue
        }
        set cell [$load getInst]
        set class [cell_class $cell]
        if {$class eq "buffer_inverter" && [regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
          lappend through [json_string [$cell getName]]
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {$class in {scan_flop flop} && [[$load getMTerm] getName] eq "D"} {
          lassign [center_of [$cell getBBox]] x y
          lappend flops "{\"name\": [json_string [$cell getName]], \"at\": [json_box [list [um $x] [um $y]]]}"
        } else {
          lappend logic [json_string "[$cell getName]/[[$load getMTerm] getName]"]
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend logic [json_string "port [[lindex [$net getBTerms] 0] getName]"]
      }
    }
    # Read ports that the wrappers leave open (port A of a 2P macro, unused bits) have no loads.
    if {![llength $flops] && ![llength $logic] && ![llength $through]} {
      continue
    }
    lappend captures "{\"macro\": [json_string [$inst getName]], \"pin\": [json_string $pin],\
 \"at\": [json_box [list [um $pin_x] [um $pin_y]]], \"flops\": [json_list $flops], \"through\": [json_list $through],\
 \"logic\": [json_list $logic]}"
  }
}
lappend fields "\"captures\": [json_list $captures]"

# REGISTERS BEHIND SRAM INPUTS
# Walk back from every SRAM input through combinational cells to the first registers.
set seen_nets [dict create]
set registers [dict create]
set pending {}
foreach inst [[block] getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"
        && ![regexp {_CLK$} [[$iterm getMTerm] getName]]} {
      lappend pending [$iterm getNet]
    }
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set class [cell_class $cell]
    if {$class in {scan_flop flop}} {
      set reset [$cell findITerm RESET_B]
      set tied 0
      set reset_net ""
      if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
        set reset_net [[$reset getNet] getName]
        foreach driver [[$reset getNet] getITerms] {
          if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
            set tied 1
          }
        }
      }
      dict set registers [$cell getName] [list [[$cell getMaster] getName] $tied $reset_net]
    } elseif {$class in {logic buffer_inverter}} {
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
}
set entries {}
dict for {name info} $registers {
  lassign $info master tied reset_net
  lappend entries "{\"name\": [json_string $name], \"master\": [json_string $master], \"reset_tied\": [expr {$tied ? "true" : "false"}],\
 \"reset_net\": [json_string $reset_net]}"
}
lappend fields "\"macro_drivers\": [json_list $entries]"

puts $out "{\n[join $fields ",\n"]\n}"
close $out
