# SPARE KINDS
# Each kind of the cell lists, with the role that names its spares and its pins
set ::spare_kinds {
  inv   {role inv  inputs {A}       output Y}
  nand2 {role nand inputs {A B}     output Y}
  nor2  {role nor  inputs {A B}     output Y}
  xor2  {role xor  inputs {A B}     output X}
  mux2  {role mux  inputs {A0 A1 S} output X}
  flop  {role flop inputs {D}       output Q}
}
set ::eco_changed [dict create]
set ::eco_max_fanout 8                 ;# Liberty's limit
set ::eco_taken {}
set ::eco_renamed {}

proc kind_of_role {role} {
  dict for {kind spec} $::spare_kinds {
    if {[dict get $spec role] eq $role} {
      return $kind
    }
  }
  return ""
}

# CELL LISTS
proc read_cell_list {path} {
  set cells {}
  set file [open $path]
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    lassign $words kind output
    set inputs [lrange $words 2 end]
    if {![dict exists $::spare_kinds $kind]} {
      error "$path line $number: $kind is not a spare kind"
    }
    if {[llength $inputs] != [llength [dict get $::spare_kinds $kind inputs]]} {
      error "$path line $number: $kind takes [llength [dict get $::spare_kinds $kind inputs]] inputs"
    }
    lappend cells [dict create kind $kind output $output inputs $inputs line $number]
  }
  close $file
  return $cells
}

# DESIGN QUERIES
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]}]
}

proc inst_center {inst} {
  lassign [inst_box $inst] left bottom right top
  return [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Where a net is driven from: its driving cell, or its port
proc net_source_point {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [inst_center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  error "net [$net getName] has neither a driver nor a port"
}

# The port at the root of a clock pin's tree, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Registers whose names match a pattern, with the database's escapes taken out
proc find_registers {pattern} {
  if {![info exists ::register_names]} {
    set ::register_names {}
    foreach inst [[block] getInsts] {
      if {[is_scan_flop [[$inst getMaster] getName]]} {
        lappend ::register_names [string map {\\ ""} [$inst getName]] $inst
      }
    }
  }
  set found {}
  foreach {name inst} $::register_names {
    if {[regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc register_pin_net {pattern pin} {
  set found [find_registers $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern, expected one"
  }
  set net [[[lindex $found 0] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[[lindex $found 0] getName]/$pin is not connected"
  }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# SPARES
# A spare is free while every input it has sits on a tie cell.
proc spare_inventory {} {
  set spares {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_c[0-9]+_([a-z]+)$} $name -> role] && ![regexp {^spare_eco[0-9]+_([a-z]+)[0-9]+$} $name -> role]} {
      continue
    }
    set kind [kind_of_role $role]
    if {$kind eq ""} {
      continue
    }
    set free 1
    foreach pin [dict get $::spare_kinds $kind inputs] {
      if {![is_tie_net [[$inst findITerm $pin] getNet]]} {
        set free 0
      }
    }
    set clock ""
    if {$kind eq "flop"} {
      set clock [clock_root [$inst findITerm CLK]]
    }
    lappend spares [dict create inst $inst kind $kind free $free clock $clock point [inst_center $inst]]
  }
  return $spares
}

proc count_spares {spares} {
  set counts [dict create]
  foreach spare $spares {
    set key [dict get $spare kind]
    if {$key eq "flop"} {
      append key " [dict get $spare clock]"
    }
    dict incr counts "$key [expr {[dict get $spare free] ? "free" : "used"}]"
  }
  return $counts
}

proc report_spares {label spares} {
  set counts [count_spares $spares]
  puts "$label:"
  foreach kind {inv nand2 nor2 xor2 mux2 {flop clk_dsp} {flop hclk}} {
    set free [expr {[dict exists $counts "$kind free"] ? [dict get $counts "$kind free"] : 0}]
    set used [expr {[dict exists $counts "$kind used"] ? [dict get $counts "$kind used"] : 0}]
    puts [format "  %-13s %5d free %5d used" $kind $free $used]
  }
}

# EDITS
# Every net whose pins change is recorded, to lose its wires before the incremental global route.
proc note_changed {net} {
  if {$net ne "NULL"} {
    dict set ::eco_changed [$net getName] $net
  }
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    note_changed $old
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  if {$net ne "NULL"} {
    set new_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $new_touch
    note_changed $net
  }
  $inst setDoNotTouch $touch
}

proc new_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "net $name exists in stepping A"
  }
  return [odb::dbNet_create [block] $name]
}

# LOGIC SIMULATION
# Nets of stepping A are told apart by their function over random words of patterns, one bit a pattern.
set ::sim_width 4096
set ::sim_mask [expr {(1 << $::sim_width) - 1}]
set ::sim_functions [dict create]

proc random_word {{probability 0.5}} {
  set word 0
  if {$probability == 0.5} {
    for {set bit 0} {$bit < $::sim_width} {incr bit 16} {
      set word [expr {($word << 16) | int(rand() * 65536)}]
    }
    return $word
  }
  for {set bit 0} {$bit < $::sim_width} {incr bit} {
    set word [expr {($word << 1) | (rand() < $probability)}]
  }
  return $word
}

proc complement {word} {
  return [expr {~$word & $::sim_mask}]
}

# The Liberty function of an output pin as a Tcl expression over the array v, or "" for a register
proc cell_function {master pin} {
  set key $master/$pin
  if {[dict exists $::sim_functions $key]} {
    return [dict get $::sim_functions $key]
  }
  set text ""
  set cell [sta::find_liberty_cell $master]
  if {$cell ne "NULL"} {
    set port [$cell find_liberty_port $pin]
    if {$port ne "NULL"} {
      set text [$port function]
    }
  }
  if {$text eq "" || [regexp {IQ} $text]} {
    set text ""
  } else {
    set text [string map {! ~ * & + |} $text]
    regsub -all {\m1\M} $text {$::sim_mask} text
    regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $text {$v(\1)} text
  }
  dict set ::sim_functions $key $text
  return $text
}

proc driver_function {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  return [cell_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]]
}

# The net that drives this one through buffers and hold delay cells
proc unbuffered {net} {
  while {[driver_function $net] eq {$v(A)}} {
    set net [[[[net_driver $net] getInst] findITerm A] getNet]
  }
  return $net
}

# The logic behind a set of nets back to registers, ports and the given sources, with the buffer and
# inverter trees that hang on it.
proc logic_cone {nets sources} {
  set seen [dict create]
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name $net
    if {[dict exists $sources $name] || [driver_function $net] eq ""} {
      continue
    }
    foreach iterm [[[net_driver $net] getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set queue [dict values $seen]
  for {set level 0} {$level < 4 && [llength $queue]} {incr level} {
    set next {}
    foreach net $queue {
      foreach load [net_loads $net] {
        set inst [$load getInst]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set function [cell_function [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
            if {$function in {{$v(A)} {~$v(A)}} && ![dict exists $seen [[$iterm getNet] getName]]} {
              dict set seen [[$iterm getNet] getName] [$iterm getNet]
              lappend next [$iterm getNet]
            }
          }
        }
      }
    }
    set queue $next
  }
  return $seen
}

# Values of every net of a cone; sources and loose ends take the words given or random ones.
proc simulate {cone sources} {
  set values $sources
  set pending [dict keys $cone]
  while {[llength $pending]} {
    set waiting {}
    foreach name $pending {
      if {[dict exists $values $name]} {
        continue
      }
      set net [dict get $cone $name]
      set function [driver_function $net]
      if {$function eq ""} {
        dict set values $name [random_word]
        continue
      }
      set inst [[net_driver $net] getInst]
      set ready 1
      array unset v
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set input [[$iterm getNet] getName]
        if {![dict exists $values $input]} {
          if {![dict exists $cone $input]} {
            dict set values $input [random_word]
          } else {
            set ready 0
            break
          }
        }
        set v([[$iterm getMTerm] getName]) [dict get $values $input]
      }
      if {!$ready} {
        lappend waiting $name
        continue
      }
      dict set values $name [expr "($function) & \$::sim_mask"]
    }
    if {[llength $waiting] == [llength $pending]} {
      error "the logic cone has a loop through [lindex $waiting 0]"
    }
    set pending $waiting
  }
  return $values
}

# Nets of a cone whose value is the word, best first: delay cell outputs last, then by load count
proc nets_with_value {cone values word} {
  set found {}
  dict for {name net} $cone {
    if {[dict exists $values $name] && [dict get $values $name] == $word} {
      set driver [net_driver $net]
      set delay [expr {$driver ne "NULL" && [regexp {dlygate} [[[$driver getInst] getMaster] getName]]}]
      lappend found [list $delay [llength [net_loads $net]] $net]
    }
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $found]] {lindex $entry 2}]
}

# MAPPING
# A list cell's ideal point lies among the points of the nets it joins, found by averaging each
# movable cell over its nets until the points settle, as a quadratic placer would.
proc ideal_points {cells bindings sinks} {
  set fixed [dict create]
  dict for {name nets} $bindings {
    if {[llength $nets]} {
      dict set fixed $name [net_source_point [lindex $nets 0]]
    }
  }
  set outputs [dict create]
  foreach cell $cells {
    dict set outputs [dict get $cell output] $cell
  }
  set xs {}
  set ys {}
  dict for {name point} $fixed {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  dict for {name points} $sinks {
    foreach point $points {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  set start [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set points [dict create]
  foreach cell $cells {
    dict set points [dict get $cell output] $start
  }
  set readers [dict create]
  foreach cell $cells {
    foreach input [dict get $cell inputs] {
      dict lappend readers $input [dict get $cell output]
    }
  }
  for {set round 0} {$round < 200} {incr round} {
    foreach cell $cells {
      set output [dict get $cell output]
      set neighbours {}
      foreach input [dict get $cell inputs] {
        if {[dict exists $points $input]} {
          lappend neighbours [dict get $points $input]
        } elseif {[dict exists $fixed $input]} {
          lappend neighbours [dict get $fixed $input]
        }
      }
      if {[dict exists $readers $output]} {
        foreach reader [dict get $readers $output] {
          lappend neighbours [dict get $points $reader]
        }
      }
      if {[dict exists $sinks $output]} {
        lappend neighbours {*}[dict get $sinks $output]
      }
      if {![llength $neighbours]} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach point $neighbours {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set points $output [list [expr {$x / [llength $neighbours]}] [expr {$y / [llength $neighbours]}]]
    }
  }
  return $points
}

proc take_nearest {spares kind clock point} {
  upvar $spares list
  set best -1
  set best_distance 1e18
  set index 0
  foreach spare $list {
    if {[dict get $spare free] && [dict get $spare kind] eq $kind && ($kind ne "flop" || [dict get $spare clock] eq $clock)} {
      set d [distance $point [dict get $spare point]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    incr index
  }
  if {$best < 0} {
    error "no free $kind spare left[expr {$kind eq "flop" ? " on $clock" : ""}]"
  }
  lset list $best [dict replace [lindex $list $best] free 0]
  return [list [dict get [lindex $list $best] inst] $best_distance]
}

# Of the nets equal to a name, the one driven nearest the reading cell that still has room for a load.
# Outputs of hold delay cells are taken only when nothing else with room computes the name, since each
# costs about half a nanosecond of setup. Room comes first: on release 1.1's run 19 lane 1's kp_coarse[2]
# had one plain net, with 8 loads, and one behind a delay cell, and the mux that read the plain one took
# it to 9.
proc nets_with_room {nets} {
  set found {}
  foreach net $nets {
    if {[llength [net_loads $net]] < $::eco_max_fanout} {
      lappend found $net
    }
  }
  return $found
}

proc nearest_net {nets point} {
  set roomy [nets_with_room $nets]
  if {[llength $roomy]} {
    set nets $roomy
  }
  set plain {}
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {dlygate} [[[$driver getInst] getMaster] getName]]} {
      lappend plain $net
    }
  }
  if {[llength $plain]} {
    set nets $plain
  }
  set best NULL
  set best_cost 1e18
  foreach net $nets {
    set cost [distance $point [net_source_point $net]]
    if {[llength [net_loads $net]] >= $::eco_max_fanout} {
      set cost [expr {$cost + 1e6}]
    }
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# A name whose every net has one load left below the fanout limit is read through a pair of spare
# inverters placed next to its driver, which takes that last load, and later readers share the copy.
# On run 11 the error register's bit 2 drove six loads in both lanes, and change (a) reads it three times.
proc buffered_copy {net name prefix spares_name} {
  upvar $spares_name spares
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set inverted ${prefix}${base}_copy_n\[$bit\]
    set copy ${prefix}${base}_copy\[$bit\]
  } else {
    set inverted ${prefix}${name}_copy_n
    set copy ${prefix}${name}_copy
  }
  set source [net_source_point $net]
  set stages {}
  foreach output [list $inverted $copy] {
    lassign [take_nearest spares inv "" $source] inst offset
    set output_net [new_net $output]
    reconnect [$inst findITerm Y] $output_net
    lappend ::eco_taken [list inv $inst $output]
    lappend stages $inst $output_net $offset
  }
  lassign $stages first first_net first_offset second second_net second_offset
  reconnect [$first findITerm A] $net
  reconnect [$second findITerm A] $first_net
  puts [format "  %s is read through %s (%.1f um from its driver) and %s (%.1f um)" [$net getName] \
    [$first getName] $first_offset [$second getName] $second_offset]
  return $second_net
}

# A name whose nets are all at the fanout limit is read through one spare inverter from the nearest net of
# its inverse that has room. On run 19 both nets of lane 1's kp_coarse[2] drove 8 loads.
proc inverted_copy {net name prefix spares_name} {
  upvar $spares_name spares
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    set copy ${prefix}${base}_from_n\[$bit\]
  } else {
    set copy ${prefix}${name}_from_n
  }
  lassign [take_nearest spares inv "" [net_source_point $net]] inst offset
  set copy_net [new_net $copy]
  reconnect [$inst findITerm Y] $copy_net
  reconnect [$inst findITerm A] $net
  lappend ::eco_taken [list inv $inst $copy]
  puts [format "  %s is read through %s (%.1f um from the driver of %s)" $name [$inst getName] $offset [$net getName]]
  return $copy_net
}

# Each cell of the list takes the nearest free spare of its kind to its ideal point. Its output gets a
# new net under the prefix, or keeps a flop's Q net under the new register's name, so that the scan
# chain through the flop stays as it is. bindings maps names of the list to nets of stepping A.
proc map_cells {cells bindings sinks prefix clock spares_name} {
  upvar $spares_name spares
  set points [ideal_points $cells $bindings $sinks]
  set placed {}
  foreach cell $cells {
    set kind [dict get $cell kind]
    set output [dict get $cell output]
    lassign [take_nearest spares $kind $clock [dict get $points $output]] inst offset
    set pin [dict get $::spare_kinds $kind output]
    if {$kind eq "flop"} {
      set net [[$inst findITerm $pin] getNet]
      note_changed $net
      lappend ::eco_renamed [$net getName]
      $net rename $prefix$output
    } else {
      set net [new_net $prefix$output]
      reconnect [$inst findITerm $pin] $net
    }
    dict set bindings $output [list $net]
    lappend placed [list $cell $inst $offset]
    lappend ::eco_taken [list $kind $inst $prefix$output]
  }
  set reads [dict create]
  foreach entry $placed {
    foreach input [dict get [lindex $entry 0] inputs] {
      dict incr reads $input
      dict incr reads ~$input
    }
  }
  foreach entry $placed {
    lassign $entry cell inst
    set point [inst_center $inst]
    set inputs [dict get $cell inputs]

    # A mux may take its select's inverse with its data inputs swapped. It does so where the inverse's
    # nearest net carries fewer loads, so that a select read by several muxes shares them between both
    # polarities. On the first build lane 0's KP_T bit 0, an o21ai_1, reached 2.62 ns of slew against 2.51
    # with four spare loads added.
    if {[dict get $cell kind] eq "mux2"} {
      lassign $inputs low high select
      if {$select ne "tie0" && [dict exists $bindings ~$select]} {
        set direct [nearest_net [dict get $bindings $select] $point]
        set inverse [nearest_net [dict get $bindings ~$select] $point]
        if {[llength [net_loads $inverse]] < [llength [net_loads $direct]]} {
          set inputs [list $high $low ~$select]
          puts "  [dict get $cell output]: [$inst getName] takes the inverse of $select,\
            [$inverse getName] with [llength [net_loads $inverse]] loads, with A0 and A1 swapped"
        }
      }
    }
    foreach input $inputs pin [dict get $::spare_kinds [dict get $cell kind] inputs] {
      if {$input eq "tie0"} {
        if {![is_tie_net [[$inst findITerm $pin] getNet]]} {
          error "[$inst getName]/$pin is not on a tie cell"
        }
        continue
      }
      dict incr reads $input -1
      set nets [dict get $bindings $input]
      if {![llength [nets_with_room $nets]] && [dict exists $bindings ~$input]
          && [llength [nets_with_room [dict get $bindings ~$input]]]} {
        dict lappend bindings $input [inverted_copy [nearest_net [dict get $bindings ~$input] $point] $input \
          $prefix spares]
        set nets [dict get $bindings $input]
      }
      set net [nearest_net $nets $point]
      set others [nets_with_room [lsearch -all -inline -exact -not $nets $net]]
      if {[llength [net_loads $net]] == $::eco_max_fanout - 1 && [dict get $reads $input] > 0 && ![llength $others]} {
        set net [buffered_copy $net $input $prefix spares]
        dict lappend bindings $input $net
      }
      reconnect [$inst findITerm $pin] $net
    }
  }
  return $placed
}

proc report_mapping {placed} {
  foreach entry $placed {
    lassign $entry cell inst offset
    set pins {}
    foreach pin [concat [dict get $::spare_kinds [dict get $cell kind] inputs] [dict get $::spare_kinds [dict get $cell kind] output]] {
      set net [[$inst findITerm $pin] getNet]
      lappend pins "$pin=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    puts [format "  %-6s %-22s %-20s %6.1f um from its point  %s" [dict get $cell kind] [dict get $cell output] \
      [$inst getName] $offset [join $pins " "]]
  }
}

# Values of the list's nets from the values of the nets of stepping A that it reads
proc evaluate_list {cells words} {
  set pending $cells
  while {[llength $pending]} {
    set waiting {}
    foreach cell $pending {
      if {[dict exists $words [dict get $cell output]]} {
        continue
      }
      set inputs {}
      set ready 1
      foreach input [dict get $cell inputs] {
        if {$input eq "tie0"} {
          lappend inputs 0
        } elseif {[dict exists $words $input]} {
          lappend inputs [dict get $words $input]
        } else {
          set ready 0
        }
      }
      if {!$ready} {
        lappend waiting $cell
        continue
      }
      lassign $inputs a b s
      switch [dict get $cell kind] {
        inv {set value [complement $a]}
        nand2 {set value [complement [expr {$a & $b}]]}
        nor2 {set value [complement [expr {$a | $b}]]}
        xor2 {set value [expr {$a ^ $b}]}
        mux2 {set value [expr {($s & $b) | ([complement $s] & $a)}]}
        flop {set value $a}
      }
      dict set words [dict get $cell output] $value
    }
    if {[llength $waiting] == [llength $pending]} {
      error "the cell list reads names that neither stepping A nor the list drives"
    }
    set pending $waiting
  }
  return $words
}

# Every name of stepping A that the list reads, bound to the nets that compute it
proc bind_names {label targets cone values} {
  set bindings [dict create]
  dict for {name word} $targets {
    set nets [nets_with_value $cone $values $word]
    if {![llength $nets]} {
      error "$label: no net of stepping A computes $name"
    }
    dict set bindings $name $nets
    set inverse [nets_with_value $cone $values [complement $word]]
    if {[llength $inverse]} {
      dict set bindings ~$name $inverse
    }
  }
  return $bindings
}

# The rewired logic is simulated again from the same words and must give the list's values at the given
# register inputs and at the D of each flop of the list, whose Q takes a random word as a state.
proc check_rewired {label cells bindings values prefix endpoints} {
  set words [dict create]
  dict for {name nets} $bindings {
    dict set words $name [dict get $values [[lindex $nets 0] getName]]
  }
  set sources $values
  set checks $endpoints
  foreach cell $cells {
    if {[dict get $cell kind] eq "flop"} {
      set q [[block] findNet $prefix[dict get $cell output]]
      set state [random_word]
      dict set words [dict get $cell output] $state
      dict set sources [$q getName] $state
      lappend checks [lindex [dict get $cell inputs] 0] [[[net_driver $q] getInst] findITerm D]
    }
  }
  set expected [evaluate_list $cells $words]
  set nets {}
  foreach {name iterm} $checks {
    lappend nets [$iterm getNet]
  }
  set cone [logic_cone $nets $sources]
  set result [simulate $cone $sources]
  set wrong 0
  foreach {name iterm} $checks {
    if {[dict get $result [[$iterm getNet] getName]] != [dict get $expected $name]} {
      puts "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] differs from $name of the list"
      incr wrong
    }
  }
  if {$wrong} {
    error "$label: $wrong rewired register inputs differ from the cell list"
  }
  puts "$label: [expr {[llength $checks] / 2}] rewired register inputs compute the cell list"
}

# No net that a change made or loaded may drive more than Liberty's fanout limit.
proc check_fanout {label} {
  set over {}
  foreach net [dict values $::eco_changed] {
    set loads [llength [net_loads $net]]
    if {$loads > $::eco_max_fanout} {
      lappend over "[$net getName] ($loads)"
    }
  }
  if {[llength $over]} {
    error "$label: [llength $over] nets drive more than $::eco_max_fanout loads: [join $over {, }]"
  }
  puts "$label: no changed net drives more than $::eco_max_fanout loads"
}

proc report_taken {label} {
  set taken [dict create]
  foreach entry $::eco_taken {
    dict incr taken [lindex $entry 0]
  }
  puts "$label took: [join [lmap {kind count} $taken {set kind "$kind $count"}] {, }]"
}

# GLOBAL ROUTE
# The changed nets lose their wires and get new guides; every other net keeps its wires.
proc reroute_changed {label} {
  set rewired 0
  set names {}
  foreach net [dict values $::eco_changed] {
    lappend names [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  set names [lsort -unique $names]
  puts "$label: [llength $names] nets changed, $rewired of them lost their wires"

  # The list also names the spare flops' Q nets as stepping A called them.
  set names [lsort -unique [concat $names $::eco_renamed]]
  set out [open [setting REPORT_DIR]/$label.nets w]
  puts $out [join $names "\n"]
  close $out
  global_route -end_incremental -congestion_report_file [setting REPORT_DIR]/$label.congestion
}
