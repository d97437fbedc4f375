source [file join [file dirname [info script]] common.tcl]

load_stage

set site [core_site]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set halo [setting FP_MACRO_HALO]
set pitch_x [setting SPARE_PITCH_X]
set pitch_y [setting SPARE_PITCH_Y]
set reach [setting SPARE_REACH]
set channel_limit [setting SPARE_CHANNEL_LIMIT]
lassign [core_box] core_left core_bottom core_right core_top

# One cluster is two rows high: the flop above, the gates and their ties below.
set upper_cells {flop sg13g2_sdfrbpq_1 hi sg13g2_tiehi}
set lower_cells {inv sg13g2_inv_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 xor sg13g2_xor2_1 \
  mux sg13g2_mux2_1 lo0 sg13g2_tielo lo1 sg13g2_tielo}
set kinds {inv nand nor xor mux flop}

proc line_width {cells} {
  set width 0.0
  foreach {role master} $cells {
    set width [expr {$width + [um [[[ord::get_db] findMaster $master] getWidth]]}]
  }
  return $width
}
set cluster_width [expr {max([line_width $upper_cells], [line_width $lower_cells])}]
set cluster_width [expr {ceil($cluster_width / $site_width - 1e-6) * $site_width}]

# ROWS
# Free x spans and orientation of each row line, keyed by its y
set free [dict create]
set orient [dict create]
foreach row [[block] getRows] {
  set box [$row getBBox]
  set y [format %.3f [um [$box yMin]]]
  dict lappend free $y [list [um [$box xMin]] [um [$box xMax]]]
  dict set orient $y [$row getOrient]
}
set lines [lsort -real [dict keys $free]]
dict for {y spans} $free {
  dict set free $y [lsort -real -index 0 $spans]
}

proc take {y left right} {
  global free
  set kept {}
  foreach span [dict get $free $y] {
    lassign $span a b
    if {$b <= $left || $a >= $right} {
      lappend kept $span
      continue
    }
    if {$a < $left} {
      lappend kept [list $a $left]
    }
    if {$b > $right} {
      lappend kept [list $right $b]
    }
  }
  dict set free $y $kept
}

# Start positions in one row line where a cluster fits
proc starts {y} {
  global free cluster_width
  set found {}
  foreach span [dict get $free $y] {
    lassign $span a b
    if {$b - $a >= $cluster_width - 1e-6} {
      lappend found [list $a [expr {$b - $cluster_width}]]
    }
  }
  return $found
}

proc on_grid {x} {
  global core_left site_width
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

# Nearest legal two-row slot to a target point, or {} if the rows hold none.
proc find_slot {target_x target_y} {
  global lines row_height cluster_width site_width
  set best {}
  set best_cost 1e18
  set want [expr {$target_x - $cluster_width / 2}]
  set middle [expr {max(0, [lsearch -real -bisect $lines $target_y])}]
  set count [llength $lines]
  for {set step 0} {$step < $count} {incr step} {
    set reached 1
    foreach index [list [expr {$middle - $step}] [expr {$middle + $step + 1}]] {
      if {$index < 0 || $index >= $count - 1} {
        continue
      }
      set low [lindex $lines $index]
      set high [lindex $lines [expr {$index + 1}]]
      set dy [expr {$low + $row_height - $target_y}]
      if {$dy * $dy < $best_cost} {
        set reached 0
      }
      if {abs($high - $low - $row_height) > 1e-3 || $dy * $dy >= $best_cost} {
        continue
      }
      foreach first [starts $low] {
        foreach second [starts $high] {
          set a [expr {max([lindex $first 0], [lindex $second 0])}]
          set b [expr {min([lindex $first 1], [lindex $second 1])}]
          if {$a > $b + 1e-6} {
            continue
          }
          set x [on_grid [expr {min(max($want, $a), $b)}]]
          if {$x < $a - 1e-6} {
            set x [expr {$x + $site_width}]
          }
          if {$x > $b + 1e-6} {
            continue
          }
          set cost [expr {($x - $want) ** 2 + $dy ** 2}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $low $high]
          }
        }
      }
    }
    if {$reached && $step > 0} {
      break
    }
  }
  return $best
}

# CLUSTERS
set clock_net [[[block] findBTerm clk_dsp] getNet]
set scan_enable [[[block] findBTerm scan_en] getNet]
set placed [dict create]
set cluster_count 0
set spare_area 0.0

# global_connect skips dont_touch cells, so the supplies are joined here.
proc new_cell {name master} {
  global spare_area
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER {$iterm connect [[block] findNet VDD]}
      GROUND {$iterm connect [[block] findNet VSS]}
    }
  }
  return $inst
}

# A net takes its tie cell's name with a suffix, since Verilog allows no wire and cell of one name.
proc tie_net {name driver pin loads} {
  set net [odb::dbNet_create [block] ${name}_net]
  [$driver findITerm $pin] connect $net
  foreach {inst load_pin} $loads {
    [$inst findITerm $load_pin] connect $net
  }
  $net setDoNotTouch 1
}

proc place_line {cells prefix x y} {
  global orient
  set made [dict create]
  foreach {role master} $cells {
    set inst [new_cell ${prefix}_$role $master]
    $inst setOrient [dict get $orient $y]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
    dict set made $role $inst
  }
  return $made
}

proc add_cluster {target_x target_y origin} {
  global upper_cells lower_cells cluster_width clock_net scan_enable placed cluster_count kinds
  set slot [find_slot $target_x $target_y]
  if {$slot eq ""} {
    return 0
  }
  lassign $slot x low high
  set prefix spare_c$cluster_count
  incr cluster_count
  set cells [dict merge [place_line $lower_cells $prefix $x $low] [place_line $upper_cells $prefix $x $high]]
  take $low $x [expr {$x + $cluster_width}]
  take $high $x [expr {$x + $cluster_width}]

  dict with cells {
    tie_net ${prefix}_lo0 $lo0 L_LO [list $inv A $nand A $nand B $nor A $nor B $xor A]
    tie_net ${prefix}_lo1 $lo1 L_LO [list $xor B $mux A0 $mux A1 $mux S $flop D]
    tie_net ${prefix}_hi $hi L_HI [list $flop RESET_B]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $scan_enable
    set q [odb::dbNet_create [block] ${prefix}_q]
    [$flop findITerm Q] connect $q
    [$flop findITerm SCD] connect $q
  }
  dict for {role inst} $cells {
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    if {$role in $kinds} {
      lassign [inst_box $inst] left bottom right top
      dict lappend placed $role [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
    }
  }
  dict incr ::origins $origin
  return 1
}

set origins [dict create]
set mems [memories]

# Channels and gaps between macros, and between a macro and the core edge, each get a line of clusters.
set obstacles {}
dict for {role inst} $mems {
  lassign [inst_box $inst] left bottom right top
  lappend obstacles [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
}
set edges [list \
  [list -1e9 $core_bottom $core_left $core_top] \
  [list $core_right $core_bottom 1e9 $core_top] \
  [list $core_left -1e9 $core_right $core_bottom] \
  [list $core_left $core_top $core_right 1e9]]

proc line_points {from to fixed upright} {
  global pitch_x
  set length [expr {$to - $from}]
  if {$length <= 0} {
    return {}
  }
  set count [expr {max(1, int(ceil($length / $pitch_x)))}]
  set points {}
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$from + ($k + 0.5) * $length / $count}]
    lappend points [expr {$upright ? [list $fixed $along] : [list $along $fixed]}]
  }
  return $points
}

set channels {}
foreach a $obstacles {
  foreach b [concat $obstacles $edges] {
    if {$a eq $b} {
      continue
    }
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    set gap_x [expr {$b_left - $a_right}]
    set gap_y [expr {$b_bottom - $a_top}]
    set overlap_y [list [expr {max($a_bottom, $b_bottom, $core_bottom)}] [expr {min($a_top, $b_top, $core_top)}]]
    set overlap_x [list [expr {max($a_left, $b_left, $core_left)}] [expr {min($a_right, $b_right, $core_right)}]]
    if {$gap_x > 0 && $gap_x <= $channel_limit} {
      lappend channels {*}[line_points {*}$overlap_y [expr {($a_right + $b_left) / 2}] 1]
    }
    if {$gap_y > 0 && $gap_y <= $channel_limit} {
      lappend channels {*}[line_points {*}$overlap_x [expr {($a_top + $b_bottom) / 2}] 0]
    }
    # A macro flush with the core edge has its edge gap on the other side only.
    if {$b in $edges} {
      set gap_x [expr {$a_left - $b_right}]
      set gap_y [expr {$a_bottom - $b_top}]
      if {$gap_x > 0 && $gap_x <= $channel_limit} {
        lappend channels {*}[line_points {*}$overlap_y [expr {($a_left + $b_right) / 2}] 1]
      }
      if {$gap_y > 0 && $gap_y <= $channel_limit} {
        lappend channels {*}[line_points {*}$overlap_x [expr {($a_bottom + $b_top) / 2}] 0]
      }
    }
  }
}
foreach point [lsort -unique $channels] {
  add_cluster {*}$point channel
}

# Staggered lattice over the rest of the rows
proc in_obstacle {x y} {
  global obstacles
  foreach box $obstacles {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

proc near_cluster {x y distance} {
  global placed
  if {![dict exists $placed flop]} {
    return 0
  }
  foreach point [dict get $placed flop] {
    if {abs([lindex $point 0] - $x) < $distance && hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $distance} {
      return 1
    }
  }
  return 0
}

set lattice_row 0
for {set y [expr {$core_bottom + $pitch_y / 2}]} {$y < $core_top} {set y [expr {$y + $pitch_y}]} {
  set shift [expr {($lattice_row % 2) * $pitch_x / 2}]
  for {set x [expr {$core_left + $pitch_x / 4 + $shift}]} {$x < $core_right} {set x [expr {$x + $pitch_x}]} {
    if {[in_obstacle $x $y] || [near_cluster $x $y [expr {$pitch_x / 2}]]} {
      continue
    }
    add_cluster $x $y lattice
  }
  incr lattice_row
}

# COVERAGE
# Cell centres lie on row centres, so each spare covers an exact span of every row within reach.
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box xMax]] [expr {[um [$box yMin]] + $row_height / 2}]]
}

proc gaps {kind} {
  global rows placed reach
  set bands [dict create]
  foreach point [dict get $placed $kind] {
    dict lappend bands [expr {int([lindex $point 1] / $reach)}] $point
  }
  set found {}
  foreach row $rows {
    lassign $row left right y
    set band [expr {int($y / $reach)}]
    set spans {}
    foreach near [list [expr {$band - 1}] $band [expr {$band + 1}]] {
      if {![dict exists $bands $near]} {
        continue
      }
      foreach point [dict get $bands $near] {
        lassign $point px py
        set dy [expr {abs($py - $y)}]
        if {$dy < $reach} {
          set half [expr {sqrt($reach * $reach - $dy * $dy)}]
          lappend spans [list [expr {$px - $half}] [expr {$px + $half}]]
        }
      }
    }
    set at $left
    foreach span [lsort -real -index 0 $spans] {
      lassign $span a b
      if {$a > $at && $at < $right} {
        lappend found [list $y $at [expr {min($a, $right)}]]
      }
      set at [expr {max($at, $b)}]
    }
    if {$at < $right} {
      lappend found [list $y $at $right]
    }
  }
  return $found
}

set short {}
for {set pass 0} {$pass < 20} {incr pass} {
  set short {}
  foreach kind $kinds {
    lappend short {*}[gaps $kind]
  }
  if {![llength $short]} {
    break
  }
  set added {}
  foreach gap $short {
    lassign $gap y from to
    set x [expr {($from + $to) / 2}]
    set near 0
    foreach point $added {
      if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $reach / 2} {
        set near 1
        break
      }
    }
    if {!$near && [add_cluster $x $y fill]} {
      lappend added [list $x $y]
    }
  }
  if {![llength $added]} {
    break
  }
}

# Farthest row point from each kind, for the record
set buckets [dict create]
dict for {kind points} $placed {
  foreach point $points {
    lassign $point x y
    dict lappend buckets $kind,[expr {int($x / $reach)}],[expr {int($y / $reach)}] $point
  }
}
set worst [dict create]
foreach kind $kinds {
  dict set worst $kind 0.0
}
foreach row [lrange $rows 0 end] {
  lassign $row left right y
  for {set x $left} {$x <= $right} {set x [expr {$x + 10.0}]} {
    foreach kind $kinds {
      set distance 1e9
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key $kind,[expr {int($x / $reach) + $dx}],[expr {int($y / $reach) + $dy}]
          if {[dict exists $buckets $key]} {
            foreach point [dict get $buckets $key] {
              set distance [expr {min($distance, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
            }
          }
        }
      }
      if {$distance > [dict get $worst $kind]} {
        dict set worst $kind $distance
      }
    }
  }
}

# ECO GROUPS
# Beside each lane's proportional timing register: gates for the round-half-even change.
# They are placed after global placement, when the register's place is known.
set eco_cells {xor sg13g2_xor2_1 16 nand sg13g2_nand2_1 16 inv sg13g2_inv_1 4 mux sg13g2_mux2_1 4}
foreach lane {0 1} {
  set loads {}
  foreach {role master count} $eco_cells {
    for {set k 0} {$k < $count} {incr k} {
      set inst [new_cell spare_eco${lane}_$role$k $master]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $inst [[$iterm getMTerm] getName]
        }
      }
    }
  }
  # Liberty allows a fanout of 8, on ties too.
  for {set k 0} {[llength $loads] > 0} {incr k} {
    set tie [new_cell spare_eco${lane}_lo$k sg13g2_tielo]
    tie_net spare_eco${lane}_lo$k $tie L_LO [lrange $loads 0 7]
    set loads [lrange $loads 8 end]
  }
  foreach inst [[block] getInsts] {
    if {[string match spare_eco${lane}_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# REPORT
set logic_area 0.0
foreach inst [[block] getInsts] {
  if {![is_macro $inst] && ![regexp {^spare_} [$inst getName]]} {
    set logic_area [expr {$logic_area + [master_area [$inst getMaster]]}]
  }
}
set out [open [setting REPORT_DIR]/3_spares.coverage w]
puts $out [format "clusters %d (%s), cluster %.2f x %.2f um" $cluster_count $origins $cluster_width [expr {2 * $row_height}]]
puts $out [format "spare area %.0f um2, %.1f%% of the other cells' %.0f um2" \
  $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
puts $out "farthest row point from a spare of each kind (limit $reach um, sampled every 10 um):"
foreach kind $kinds {
  puts $out [format "  %-5s %6.1f um" $kind [dict get $worst $kind]]
}
close $out
puts [read [open [setting REPORT_DIR]/3_spares.coverage]]
if {[llength $short]} {
  error "[llength $short] row spans are out of reach of a spare"
}

save_stage
report_stage 3_spares
