source [file join [file dirname [info script]] common.tcl]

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
# Liberty's fanout limit of 8 binds the clock buffers too, so leaf clusters hold at most 8 sinks.
clock_tree_synthesis -root_buf [setting CTS_ROOT_BUFFER] -buf_list [setting CTS_BUFFERS] \
  -sink_clustering_enable -sink_clustering_size [setting CTS_CLUSTER_SIZE] \
  -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER] \
  -distance_between_buffers [setting CTS_BUF_DISTANCE] -repair_clock_nets

# The port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement

# Each macro gets a buffer of its own beside its clock pins, fed from the nearest net of the main tree that
# arrives early enough for the lead. Nets behind a clock gate are never used.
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
      }
    }
  }

  set buffer [odb::dbInst_create [block] $buffer_master sram_clock_[string map {. _} $role]]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [block] sram_clock_[string map {. _} $role]_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  [$buffer findITerm A] connect $best
  puts [format "  %-12s fed from %s, %.0f um away" $role [$best getName] $best_distance]
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_arrivals [setting REPORT_DIR]/4_cts.clock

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
