source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco.tcl]

# FINAL ECO ON THE ROUTED DESIGN
# The second route moves wires, so a few pins come out over their slew, capacitance or fanout limit and a
# few endpoints lose their setup margin. They are repaired here against the extracted wires, and only the
# nets that change are routed again. Setup repair comes first, since on run 10 its buffers were left
# driving 10 and 13 loads.
set ::clock_tree_built 1
set stage [file rootname [file rootname [file tail [setting STAGE_OUT]]]]
load_stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} [setting GRT_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}
set scratch [file join [file dirname [setting STAGE_OUT]] 5_eco_scratch]
file mkdir $scratch

extract_routed $scratch/$stage.spef
report_electrical "before final ECO"
report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 1000 \
  > [setting REPORT_DIR]/${stage}_before.electrical
report_stage ${stage}_before

# LATER ROUNDS
# Each later round runs this script on the round before's routed database and repairs what that round's
# own route left short. A database whose extraction meets setup and hold at both corners and every slew,
# capacitance and fanout limit is passed on as it was read, since extraction reorders the wires in memory.
# A later round repairs hold only when hold is short. On run 19 the second round's hold repair toward the
# margin added 124 insertion points and changed some 250 nets, and setup came out at -0.074 ns after its
# route, where it had been -0.015 ns.
set repair_hold 1
if {$stage ne "5_eco_fix"} {
  set short {}
  set repair_hold 0
  foreach {group scene delay} {clk_dsp slow max hclk slow max clk_dsp fast min hclk fast min clk_dsp slow min
      hclk slow min} {
    set result [group_slack $group $scene $delay]
    if {$result ne "" && [lindex $result 0] < 0} {
      lappend short "$group $delay at $scene [format %.3f [lindex $result 0]] ns"
      if {$delay eq "min"} {
        set repair_hold 1
      }
    }
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [sta::max_fanout_violation_count]}]
  if {$electrical} {
    lappend short "$electrical slew, capacitance or fanout violations"
  }
  if {![llength $short]} {
    puts "$stage: the database of the round before is clean and is passed on as it was"
    file copy -force [setting STAGE_IN] [setting STAGE_OUT]
    file copy -force $scratch/$stage.spef [file join [file dirname [setting STAGE_OUT]] $stage].spef
    report_stage $stage
    exit
  }
  puts "$stage: repairing [join $short {, }]"
}

remove_fillers
set snapshot [eco_snapshot]

# HOLD CELLS ON LATE LAUNCHES
# A branch delayed by this stage makes the hold cells that earlier repairs put on paths launched from it
# cost setup for nothing. After run 20's first round two of them (1.29 ns) sat on the worst setup path,
# launched from a branch that the round had delayed by 1.36 ns. Hold cells on paths under the setup margin
# on the extracted wires are taken out before the incremental route starts, since remove_buffers inside it
# stopped the stage (GRT-0703). The nets they join lose their wires and are made anew inside the window,
# as any net without a wire is, and the round then repairs hold. remove_buffers strips every buffer in the
# design when its list is empty, so an empty list is skipped.
set hold_cells [dict create]
foreach path [find_timing_paths -path_delay max -slack_max [setting ECO_SETUP_MARGIN] -group_path_count 1000 \
    -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
      dict set hold_cells [get_full_name $cell] 1
    }
  }
}
if {[dict size $hold_cells]} {
  set joined {}
  foreach name [dict keys $hold_cells] {
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    lappend joined [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
  }
  remove_buffers {*}[lmap name [dict keys $hold_cells] {sta::find_instance $name}]
  foreach name [lsort -unique $joined] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set repair_hold 1
}
puts "hold cells on paths under the setup margin: [dict size $hold_cells] taken out"

set ::unrouted_at_start [dict create]
foreach net [unrouted_nets] {
  dict set ::unrouted_at_start [$net getName] 1
}
puts "final ECO: [dict size $::unrouted_at_start] nets without wires at the start"

# REPAIRS
set_dont_use [concat [setting DONT_USE_CELLS] sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*]
# On run 17 (release 1.1's smaller die) the incremental global route behind a fanout buffer stopped the
# stage (GRT-0232, congestion too high) and left the parasitics unusable (EST-0104). The detailed route
# that follows judges the wires, so the incremental route may carry overflow here.
global_route -start_incremental -allow_congestion

# EARLY GATED BRANCHES
# The tree stage balances the gated branches on the placement estimate. On run 19 that estimate put the
# clock port's wire to the gate tree's root at 1.23 ns where it extracts at 0.40 ns, and three gates of lane
# 0's loop filter, on a leaf of the early SRAM branch, clocked their flops 1.3 ns before the free tree:
# setup -0.074 ns into them, and 7 error-return port registers 0.59 ns from the mean, over sign-off's
# 0.5 ns. A branch whose mean arrival at slow on the extracted wires is more than 0.25 ns before the free
# tree's gets buffers in series ahead of its gate, one for each 0.135 ns (on run 20's wires such a chain
# of buf_4 cells measured 0.134 to 0.139 ns a stage at slow, where 0.1 ns had been assumed). The arrivals
# follow the tree stage's own measure, without the SRAMs, which lead on purpose.
proc branch_offsets {} {
  set arrivals [dict get [::clock_arrival::latencies] clk_dsp]
  set free {}
  set branches [dict create]
  dict for {pin corners} $arrivals {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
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
      lappend free [dict get $corners slow]
    } else {
      dict lappend branches $gate [dict get $corners slow]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set offsets [dict create]
  dict for {gate values} $branches {
    dict set offsets $gate [expr {1e9 * ([tcl::mathop::+ {*}$values] / [llength $values] - $mean)}]
  }
  return $offsets
}
set early 0
dict for {gate offset} [branch_offsets] {
  if {$offset >= -0.25} {
    continue
  }
  set count [expr {int(round(-$offset / 0.135))}]
  set clock_pin [sta::find_pin "$gate/CLK"]
  lassign [[[block] findInst $gate] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name eco_branch_delay_[incr early]
    insert_buffer -buffer_cell [setting CLOCK_SINK_BUFFER] -net [get_nets -of_objects $clock_pin] \
      -load_pins $clock_pin -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
  }
  puts [format "early branches: %s at %+.3f ns about the free tree at slow gets %d buffers" $gate $offset $count]
}
puts "early branches: $early buffers ahead of gates"

# CLOCK SINKS ON LONG NETS
# 5_eco gives such sinks their buffers ahead of the second route, so that this stage times them on
# extracted wires. A sink that the second route leaves over the limit gets its buffer here.
buffer_slow_clock_sinks "clock sinks"

# The resizer stops on a net whose incremental global route reaches only one of its two pins (RSZ-0074):
# repair_design did on run 14, and the setup repair of run 20's second round did. The stop is reported and
# the round goes on to its route, since the next round starts again from the extracted wires.
proc repair_reported {label args} {
  if {[catch {{*}$args} message]} {
    puts "final ECO: $label stopped: $message"
  }
}
repair_reported "setup repair" repair_timing -setup -verbose -setup_margin [setting ECO_SETUP_MARGIN] \
  -repair_tns [setting TNS_END_PERCENT]

# The passes below give every driver that repair_design leaves over its slew or capacitance limit a buffer.
repair_reported "repair_design" repair_design -verbose -slew_margin [setting REPAIR_SLEW_MARGIN] \
  -cap_margin [setting REPAIR_CAP_MARGIN]

# LEFT-OVER DRIVERS
# On run 11 repair_design left a bank register driving 0.30 pF, its limit, through a channel detour round
# an SRAM. A driver still over its slew or capacitance limit hands all its loads to a buffer beside it.
# insert_buffer appends a number to the names given.
set report [setting REPORT_DIR]/${stage}_left.electrical
report_check_types -violators -max_slew -max_capacitance -max_count 1000 > $report
set file [open $report]
set lines [split [read $file] "\n"]
close $file

# The violators on the extracted wires at the start of this stage are added, because the repairs' estimates
# can hide them. On run 14 an SRAM data input at 0.62 ns of slew against 0.60 was over its limit there and
# under it by estimate here.
set file [open [setting REPORT_DIR]/${stage}_before.electrical]
set section ""
foreach line [split [read $file] "\n"] {
  regexp {^max (slew|capacitance|fanout)\s*$} $line -> section
  if {$section in {slew capacitance}} {
    lappend lines $line
  }
}
close $file

# Sign-off's extraction put run 12's worst bank register net 0.8 fF over its 300 fF limit where ours had it
# under, so a driver within 5% of its capacitance or slew limit is handed a buffer as well.
set near_limit 0.95
set_cmd_units -capacitance fF -time ps
report_check_types -max_capacitance -max_slew -max_count 2000 > $report.near
set_cmd_units -capacitance pF -time ns
set file [open $report.near]
set near 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((MET|VIOLATED)\)\s*$} $line -> name limit load]
      && $load > $limit * $near_limit} {
    set net [sta::sta_to_db_net [get_nets -of_objects [sta::find_pin $name]]]
    if {[$net getSigType] ne "CLOCK"} {
      lappend lines "$name (VIOLATED)"
      incr near
    }
  }
}
close $file
puts "final ECO: $near pins at [expr {round($near_limit * 100)}]% of their capacitance or slew limit or over it"
# A pin can be listed twice (from the opening report and as near its limit), and after the first
# hand-over its net is the new buffer's, so every pin of a net already handed is skipped by name.
set handed [dict create]
set handed_pins [dict create]
foreach line $lines {
  if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name] || [dict exists $handed_pins $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "final ECO: no pin $name from $report"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [dict exists $handed [get_full_name $net]]} {
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
  set buffer eco_fix_[expr {[dict size $handed] + 1}]
  insert_buffer -buffer_cell [setting FIX_BUFFER] -net $net -load_pins $loads -location [list [um $x] [um $y]] \
    -buffer_name $buffer -net_name ${buffer}_net
  dict set handed [get_full_name $net] $buffer
  foreach pin [concat $driver $loads] {
    dict set handed_pins [get_full_name $pin] 1
  }
  puts "final ECO: [get_full_name $driver] hands its [llength $loads] loads to a $buffer buffer"
}
puts "final ECO: [dict size $handed] drivers over their limits given buffers"

# FANOUT
# The setup repair can leave a buffer driving more loads than Liberty's fanout limit (11 against 8 on run
# 11). On a signal net the farthest loads over the limit go to a buffer at their centre. Each buffer takes at most the
# limit, the farthest loads first, until the driver's loads and buffers are within it: on run 17 a gated
# branch's root drove 16 registers, and one buffer of 9 was over again.
# Antenna diodes count as loads but stay on the net they protect, and a split net keeps one load free,
# because the antenna repair after the route can add a diode: on run 20 a net split to 8 came out at 9.
# The report leaves the slack column empty on some lines, so that column is optional.
# A clock tree net over the limit is split by copies of its driver on the driver's own input net, each copy
# taking a group of the farthest loads, so that every sink keeps the number of tree stages above it. On run
# 23 a buffer below the driver put 3 hclk leaves one stage deeper, and their 10 port registers came out
# 0.64 ns from the mean at slow, over the 0.6 ns that sign-off allows. That net's 9 loads were 5 leaf
# buffers and 4 antenna diodes. The diodes stay on the driver with its nearest loads, and the copies share
# the rest evenly. A copy is placed beside its driver, so that the wires to its loads start where the tree
# builder put them.
proc split_clock_net {name driver sorted fanout target} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set output [sta::sta_to_db_pin $driver]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "final ECO: clock driver $name has [llength $inputs] inputs, and a copy of it cannot be made"
  }
  set input [lindex $inputs 0]
  set diodes [expr {$fanout - [llength $sorted]}]
  set keep [expr {max(1, $target - $diodes)}]
  set move [expr {[llength $sorted] - $keep}]
  set copies [expr {($move + $target - 1) / $target}]
  for {set index 0} {$index < $copies} {incr index} {
    set size [expr {($move + $copies - $index - 1) / ($copies - $index)}]
    set far [lrange $sorted 0 [expr {$size - 1}]]
    set sorted [lrange $sorted $size end]
    set move [expr {$move - $size}]
    while {[[block] findInst clkbuf_split_[incr ::clock_copies]] ne "NULL"} {}
    set copy_name clkbuf_split_$::clock_copies
    set copy [odb::dbInst_create [block] [$inst getMaster] $copy_name]
    foreach iterm [$copy getITerms] {
      switch [$iterm getSigType] {
        POWER {$iterm connect [[block] findNet VDD]}
        GROUND {$iterm connect [[block] findNet VSS]}
      }
    }
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    set net [odb::dbNet_create [block] ${copy_name}_net]
    $net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    foreach load $far {
      set iterm [sta::sta_to_db_pin [lindex $load 1]]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    puts "final ECO: $name hands its [llength $far] farthest of $fanout loads to $copy_name, a copy of its driver\
      on the driver's input net [[$input getNet] getName]"
  }
}
set ::clock_copies 0

# Copies go only under a tree buffer, which is sized to drive buffers. A gated branch's root hangs from its
# clock gate, a cell of drive 1 that copies of a buf_16 would load to three times its present load, so such a
# root keeps the buffer below it: on run 23 the three roots split that way met the clk_dsp skew.
proc tree_buffer_above {driver} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    return 0
  }
  set above [[[$inst findITerm A] getNet] getFirstOutput]
  return [expr {$above ne "NULL" && [regexp {^sg13g2_buf_} [[[$above getInst] getMaster] getName]]}]
}

proc split_over_fanout {report} {
  report_check_types -violators -max_fanout -max_count 1000 > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s+(\d+)\s+(\d+)\s+(?:\S+\s+)?\(VIOLATED\)\s*$} $line -> name limit fanout]} {
      if {[string match *VIOLATED* $line]} {
        error "final ECO: fanout report line not understood: $line"
      }
      continue
    }
    set driver [sta::find_pin $name]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
        continue
      }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
      lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $load $load_x $load_y]
    }
    set sorted [lsort -integer -decreasing -index 0 $loads]
    if {[[sta::sta_to_db_net [get_nets -of_objects $driver]] getSigType] eq "CLOCK" && [tree_buffer_above $driver]} {
      split_clock_net $name $driver $sorted $fanout [expr {$limit - 1}]
      continue
    }
    set count $fanout
    set target [expr {$limit - 1}]
    while {$count > $target && [llength $sorted] > 1} {
      set take [expr {min($limit, $count - $target + 1, [llength $sorted])}]
      set far [lrange $sorted 0 [expr {$take - 1}]]
      set sorted [lrange $sorted $take end]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $far {
        lappend pins [lindex $load 1]
        incr sum_x [lindex $load 2]
        incr sum_y [lindex $load 3]
      }
      set buffer eco_fanout_[incr ::fanout_buffers]
      insert_buffer -buffer_cell [setting FIX_BUFFER] -net [get_nets -of_objects $driver] -load_pins $pins \
        -location [list [um [expr {$sum_x / [llength $far]}]] [um [expr {$sum_y / [llength $far]}]]] \
        -buffer_name $buffer -net_name ${buffer}_net
      puts "final ECO: $name hands its [llength $far] farthest of $fanout loads to a $buffer buffer"
      set count [expr {$count - $take + 1}]
    }
  }
}
set ::fanout_buffers 0
split_over_fanout [setting REPORT_DIR]/${stage}_left.fanout

# SETUP AFTER THE HAND-OVERS
# On run 17 the worst end after this stage (-0.146 ns) ran through a fanout buffer added after the setup
# repair above. Setup is repaired once more, and buffers that this repair leaves over the limit are split.
# Buffer removal is left out, so that the buffers just given for slew and capacitance stay.
repair_reported "second setup repair" repair_timing -setup -verbose -setup_margin [setting ECO_SETUP_MARGIN] \
  -repair_tns [setting TNS_END_PERCENT] -skip_buffer_removal
split_over_fanout [setting REPORT_DIR]/${stage}_setup.fanout

if {$repair_hold} {
  unset_dont_use sg13g2_dlygate*
  repair_reported "hold repair" repair_timing -hold -verbose -hold_margin [setting HOLD_MARGIN] \
    -max_buffer_percent [setting HOLD_BUFFER_PERCENT]
}
report_electrical "after final ECO"
puts "after final ECO: [sta::max_fanout_violation_count] pins over max fanout"

legalize_changed [lindex $snapshot 0] "final ECO repairs"

# UNROUTED NETS
# A net that reaches this stage without a wire had no guides in the route before, and is made anew inside
# the incremental window so that the route gives it guides. Nets made inside the window are the incremental
# route's own and are left as they are: on run 17 destroying them to make them anew crashed the router
# (signal 11 in its net removal), after clock-root fanout buffers had been added.
set made_here [llength [lmap net [unrouted_nets] {expr {[dict exists $::unrouted_at_start [$net getName]] ? [continue] : $net}}]]
rename unrouted_nets all_unrouted_nets
proc unrouted_nets {} {
  lmap net [all_unrouted_nets] {expr {[dict exists $::unrouted_at_start [$net getName]] ? $net : [continue]}}
}
renew_unrouted_nets "final ECO"
rename unrouted_nets ""
rename all_unrouted_nets unrouted_nets
puts "final ECO: $made_here nets made inside the incremental window routed as made"
flush stdout
eco_reroute_changed $snapshot $stage
restore_routed_wires [setting STAGE_IN] "final ECO"

# DETAILED ROUTE
# With wires in the database the router keeps every routed net for its first passes and lays only the
# nets without wires, then repairs markers where they are.
filler_placement [setting FILL_CELLS]
detailed_route -output_drc [setting REPORT_DIR]/$stage.drc -droute_end_iter [setting DRT_END_ITERATION] -verbose 1

# ANTENNAS
set round 0
while {[incr round] <= [setting ANTENNA_ROUNDS] && [check_antennas -report_file [setting REPORT_DIR]/$stage.antenna]} {
  set before_diodes [dict create]
  foreach inst [[block] getInsts] {
    dict set before_diodes [$inst getName] [cell_state $inst]
  }
  remove_fillers
  repair_antennas [setting ANTENNA_DIODE] -iterations 1 -ratio_margin [setting ANTENNA_MARGIN]
  legalize_changed $before_diodes "final ECO antennas"
  filler_placement [setting FILL_CELLS]
  detailed_route -output_drc [setting REPORT_DIR]/${stage}_antenna.drc -droute_end_iter [setting DRT_END_ITERATION] \
    -verbose 1
}
check_antennas -report_file [setting REPORT_DIR]/$stage.antenna
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
  error "final ECO: [llength $unrouted] nets left without wires, first [[lindex $unrouted 0] getName]"
}

save_stage

extract_routed [file join [file dirname [setting STAGE_OUT]] $stage].spef
report_electrical $stage
report_stage $stage
