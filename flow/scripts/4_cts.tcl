source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

load_stage
set_dont_use [setting DONT_USE_CELLS]

# SRAM CLOCK PINS
# The SRAM inputs need up to 1.3 ns of hold at the slow corner, and their read data has only about a
# nanosecond of wire to spare, so the macros are clocked ahead of the registers. Their clock pins are kept
# from the tree builder, which would balance them with the registers, and are joined after it.
set sram_clocks {}
dict for {role macro} [memories] {
  foreach iterm [$macro getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clocks $role $iterm
      $iterm disconnect
    }
  }
}

# CLOCK TREES
# Liberty's fanout limit of 8 binds the clock buffers too, so leaf clusters hold at most 8 sinks. Left to
# itself the tree builder takes its characterization buffer, the strongest listed, for every level, so the
# trunk and leaf buffers are named, and the drivers that miss the slew target are sized up below. The
# clock gates are clustered as the registers are, since one gate tree across the die left gate clock pins
# at over a nanosecond of slew.
clock_tree_synthesis -root_buf [setting CTS_ROOT_BUFFER] -buf_list [setting CTS_BUFFERS] \
  -tree_buf [setting CTS_TREE_BUFFER] -sink_clustering_buffer [setting CTS_LEAF_BUFFER] \
  -sink_clustering_enable -sink_clustering_size [setting CTS_CLUSTER_SIZE] \
  -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER] \
  -macro_clustering_size [setting CTS_CLUSTER_SIZE] -macro_clustering_max_diameter [setting CTS_GATE_CLUSTER_DIAMETER] \
  -distance_between_buffers [setting CTS_BUF_DISTANCE] -repair_clock_nets

# The port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement

# GATED BRANCHES
# The tree builder clocks the gates from a tree of their own and builds each gated branch apart, so a
# branch of few flops arrives early, and hold repair then pads every path from it into the free tree.
# A branch whose mean arrival at slow is more than CTS_BRANCH_TOLERANCE before the free tree's gets
# buffers in series ahead of its gate's clock pin, sized by the delay the first round measured. A branch
# more than CTS_BRANCH_TOLERANCE after it has its gate's clock pin moved to the nearest net of the tree
# above the gates (within 300 um) that arrives earlier by its lateness: on run 17's placement branches came
# up to 0.78 ns late, and hold repair padded every path from a free register into them (5,267 delay cells).
proc branch_offsets {} {
  set arrivals [dict get [::clock_arrival::latencies] clk_dsp]
  set free {}
  set branches [dict create]
  dict for {pin corners} $arrivals {
    set clock [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    set driver [[$clock getNet] getFirstOutput]
    set seconds [dict get $corners slow]
    if {$driver ne "NULL" && [regexp {^sg13g2_(slgcp|lgcp)} [[[$driver getInst] getMaster] getName]]} {
      dict lappend branches [[$driver getInst] getName] $seconds
      continue
    }
    # A flop on a gated branch's tree: follow the buffers up to the gate.
    set gate ""
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(slgcp|lgcp)} $master]} {
        set gate [$inst getName]
        break
      }
      if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        break
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
    if {$gate eq ""} {
      lappend free $seconds
    } else {
      dict lappend branches $gate $seconds
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set offsets [dict create]
  dict for {gate values} $branches {
    dict set offsets $gate [expr {1e9 * ([tcl::mathop::+ {*}$values] / [llength $values] - $mean)}]
  }
  return $offsets
}

# Nets of the clk_dsp tree above the gates, with the slow arrival at each driver's output
proc upper_tree_nets {} {
  set found {}
  set pending [list [[[block] findBTerm clk_dsp] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times clk_dsp slow]} {
        lappend found [list $net [expr {1e9 * [dict get $times clk_dsp slow]}]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # Buffers only, so that a moved gate keeps its clock's polarity.
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc move_late_gate {gate offset tree_nets} {
  set inst [[block] findInst $gate]
  set clock [$inst findITerm CLK]
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin "$gate/CLK"] vertices] 0] rise]
  set target [expr {1e9 * [dict get $times clk_dsp slow] - $offset}]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach entry $tree_nets {
    lassign $entry net arrival
    if {$net eq [$clock getNet] || $arrival < $target - 0.1 || $arrival > $target + 0.05} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "" || [um $best_distance] > 300} {
    return 0
  }
  set old [$clock getNet]
  $clock disconnect
  $clock connect $best

  # A gate-tree buffer left without a load is taken out after the round.
  set driver [$old getFirstOutput]
  if {![llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] && $driver ne "NULL"
      && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    lappend ::unloaded [[$driver getInst] getName]
  }
  return 1
}

set tolerance [setting CTS_BRANCH_TOLERANCE]
set step 0.08
set added [dict create]
# A gate-tree buffer left without a load, and the buffers above it that the same leaves bare, are taken out.
proc remove_unloaded {names} {
  set removed 0
  while {[llength $names]} {
    set name [lindex $names 0]
    set names [lrange $names 1 end]
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    incr removed
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      lappend names [[$driver getInst] getName]
    }
  }
  return $removed
}

for {set round 1} {$round <= 2} {incr round} {
  set offsets [branch_offsets]
  set early 0
  set late 0
  set tree_nets [upper_tree_nets]
  set ::unloaded {}
  dict for {gate offset} $offsets {
    if {$offset > $tolerance} {
      incr late [move_late_gate $gate $offset $tree_nets]
    }
  }
  set removed [remove_unloaded $::unloaded]
  estimate_parasitics -placement
  dict for {gate offset} $offsets {
    if {$round == 2 && [dict exists $added $gate]} {
      lassign [dict get $added $gate] count before
      set measured [expr {($offset - $before) / $count}]
      set step [expr {$measured > 0.02 ? $measured : $step}]
    }
    if {$offset >= -$tolerance} {
      continue
    }
    set count [expr {max(1, int(round(-$offset / $step)))}]
    set clock_pin [sta::find_pin "$gate/CLK"]
    lassign [[[block] findInst $gate] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name branch_delay_[incr ::branch_buffers]
      insert_buffer -buffer_cell [setting CTS_TREE_BUFFER] -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
    }
    dict set added $gate [list $count $offset]
    incr early
  }
  set values [dict values $offsets]
  puts [format "gated branches round %d: %d branches, means %+.3f to %+.3f ns about the free tree at slow, %d early given buffers, %d late moved, %d bare buffers removed" \
    $round [dict size $offsets] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $early $late $removed]
  flush stdout
  estimate_parasitics -placement
}
set values [dict values [branch_offsets]]
puts [format "gated branches: means %+.3f to %+.3f ns about the free tree at slow" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Each macro gets a buffer of its own, fed from the nearest net of the main tree that arrives early enough
# for the lead and standing at that tap. Nets behind a clock gate are never used.
set registers [::clock_arrival::latencies]
set arrivals {}
dict for {pin corners} [dict get $registers clk_dsp] {
  lappend arrivals [dict get $corners slow]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latest [expr {$mean - 1e-9 * ([setting CTS_SRAM_LEAD] + [setting CTS_SRAM_BUFFER_DELAY])}]
set earliest [expr {$latest - 1e-9 * [setting CTS_SRAM_WINDOW]}]

set candidates {}
set pending [list [[[block] findBTerm clk_dsp] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $found clk_dsp slow]} {
      set arrival [dict get $found clk_dsp slow]
      if {$arrival >= $earliest && $arrival <= $latest} {
        lappend candidates $net
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}
puts [format "SRAM clocks: register mean %.3f ns, tree nets between %.3f and %.3f ns: %d" \
  [expr {1e9 * $mean}] [expr {1e9 * $earliest}] [expr {1e9 * $latest}] [llength $candidates]]
if {![llength $candidates]} {
  error "no clock tree net arrives early enough for the SRAM lead"
}

set buffer_master [[ord::get_db] findMaster [setting CTS_SRAM_BUFFER]]
set tapped [dict create]
set row_height [um [[core_site] getHeight]]
set halo [setting FP_MACRO_HALO]
dict for {role pins} $sram_clocks {
  set macro [[lindex $pins 0] getInst]
  lassign [inst_box $macro] macro_left macro_bottom macro_right macro_top
  set box [[lindex $pins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {abs($y - $macro_bottom) < abs($y - $macro_top)} {
    set y [expr {$macro_bottom - $halo - $row_height}]
  } else {
    set y [expr {$macro_top + $halo}]
  }

  set best ""
  set best_distance 1e30
  foreach net $candidates {
    foreach iterm [$net getITerms] {
      set pin_box [$iterm getBBox]
      set distance [expr {abs([um [$pin_box xMin]] - $x) + abs([um [$pin_box yMin]] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set tap_x [um [$pin_box xMin]]
        set tap_y [um [$pin_box yMin]]
      }
    }
  }

  # The buffer stands at the tap, beside the tree pin nearest the macro, so that the tree net carries one
  # short stub and the buffer drives the wire to the macro's clock pins.
  set buffer [odb::dbInst_create [block] $buffer_master sram_clock_[string map {. _} $role]]
  $buffer setLocation [dbu $tap_x] [dbu $tap_y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [block] sram_clock_[string map {. _} $role]_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  [$buffer findITerm A] connect $best
  dict lappend tapped $best $role
  puts [format "  %-12s fed from %s, %.0f um away" $role [$best getName] $best_distance]
}
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK SLEW
# The tree builder sizes its buffers by its own characterization, with the smallest ones at the leaves, and
# the SRAM clock buffers tap nets that it sized without them. Every tree net whose worst pin slew at the
# slow corner is over CTS_SLEW_TARGET gets its driver one size up, in rounds, trunk and leaves alike.
set sizes [setting CTS_BUFFERS]
set tree_nets {}
set pending [list [[[block] findBTerm clk_dsp] getNet] [[[block] findBTerm hclk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $sizes} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend tree_nets $output
        lappend pending $output
      }
    } elseif {[regexp {^sg13g2_(slgcp|lgcp)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}

proc worst_net_slew {net} {
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  return [tcl::mathfunc::max 0.0 {*}[lmap pin $pins {get_property $pin slew_max}]]
}

set resized [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  foreach net $tree_nets {
    if {[worst_net_slew $net] <= [setting CTS_SLEW_TARGET]} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set index [lsearch $sizes [[$driver getMaster] getName]]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      continue
    }
    replace_cell [get_cells [$driver getName]] [lindex $sizes [expr {$index + 1}]]
    dict incr resized [lindex $sizes [expr {$index + 1}]]
    incr changed
  }
  estimate_parasitics -placement
  puts "clock slew round $round: $changed drivers one size up"
  if {!$changed} {
    break
  }
}
dict for {net roles} $tapped {
  puts [format "  %s feeds %s: driver %s, worst slew %.3f ns" [$net getName] [join $roles ", "] \
    [[[[$net getFirstOutput] getInst] getMaster] getName] [worst_net_slew $net]]
}
set over 0
foreach net $tree_nets {
  if {[worst_net_slew $net] > [setting CTS_SLEW_TARGET]} {
    incr over
  }
}
puts "clock slew: [llength $tree_nets] tree nets, resized [dict get $resized], $over still over [setting CTS_SLEW_TARGET] ns"
detailed_placement
estimate_parasitics -placement
report_clock_arrivals [setting REPORT_DIR]/4_cts.clock
report_clock_tree [setting REPORT_DIR]/4_cts.tree

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
set_dont_use [concat [setting DONT_USE_CELLS] sg13g2_dlygate*]
repair_timing -setup -verbose -setup_margin [setting SETUP_MARGIN] -repair_tns [setting TNS_END_PERCENT]
remove_rebuffer_chains
repair_timing -setup -verbose -setup_margin [setting SETUP_MARGIN] -repair_tns [setting TNS_END_PERCENT] -skip_buffering
unset_dont_use sg13g2_dlygate*
repair_timing -hold -verbose -hold_margin [setting HOLD_MARGIN] -max_buffer_percent [setting HOLD_BUFFER_PERCENT]
detailed_placement
optimize_mirroring

set violations [check_placement -verbose -report_file_name [setting REPORT_DIR]/4_cts.placement]
if {$violations ne "" && $violations != 0} {
  error "$violations placement violations"
}
estimate_parasitics -placement

save_stage
report_stage 4_cts
