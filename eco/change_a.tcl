source [file join [file dirname [info script]] .. flow scripts common.tcl]
source [file join [file dirname [info script]] spares.tcl]

# CHANGE (A): ROUNDING OF THE PROPORTIONAL TIMING TERM
set ::clock_tree_built 1
load_stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} [setting GRT_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set cells [read_cell_list [setting ECO_CELLS]]
set spares [spare_inventory]
report_spares "spares before change (a)" $spares
expr {srand(1)}

proc add_source {name net {probability 0.5}} {
  upvar words words source_nets source_nets
  dict set words $name [random_word $probability]
  dict set source_nets $name $net
}

foreach lane {0 1} {
  set prefix u_lane$lane.u_loop_filter.

  # SOURCES
  # Registers and ports that the names of the list are traced from, with a random word each
  set words [dict create]
  set source_nets [dict create]
  for {set chan 0} {$chan < 6} {incr chan} {
    for {set b 0} {$b < 4} {incr b} {
      add_source value($chan,$b) [register_pin_net "^${prefix}g_gains\\\[$chan\\\]\\.value\\\[$b\\\]\\$" Q] 0.75
    }
  }
  # The lane's error register feeds the loop filter's err_timing and err_chan inputs.
  for {set b 0} {$b < 14} {incr b} {
    add_source err_timing\[$b\] [register_pin_net "^u_lane$lane\\.error_word\\\[$b\\\]\\$" Q]
  }
  for {set b 0} {$b < 3} {incr b} {
    add_source chan($b) [register_pin_net "^u_lane$lane\\.error_word\\\[[expr {28 + $b}]\\\]\\$" Q]
  }
  puts "lane $lane: err_timing traced: registers u_lane$lane.error_word\[13:0\], and err_chan error_word\[30:28\]"
  for {set b 0} {$b < 24} {incr b} {
    add_source word_pt\[$b\] [register_pin_net "^${prefix}word_pt\\\[$b\\\]\\$" Q]
  }

  # Both lanes read one reset register, because synthesis merged the two equal bits of srst_q.
  set reset_registers [find_registers {^srst_q\[[01]\]\$}]
  if {[llength $reset_registers] == 2} {
    set reset_registers [find_registers "^srst_q\\\[$lane\\\]\\$"]
  }
  if {[llength $reset_registers] != 1} {
    error "no single srst_q register for lane $lane"
  }
  add_source srst_q [[[lindex $reset_registers 0] findITerm Q] getNet] 0.25
  add_source test_mode [port_net test_mode] 0.25
  add_source dsp_rst_n [port_net dsp_rst_n] 0.75

  # TRACED NAMES
  # The gains multiplexer, the shifter's decodes and the lane reset have no names in the netlist. Each is
  # the net whose value over the random words equals its RTL function of the registers above.
  set targets [dict create]
  foreach name {err_timing[0] err_timing[1] err_timing[2] err_timing[3] err_timing[4]} {
    dict set targets $name [dict get $words $name]
  }
  for {set b 0} {$b < 24} {incr b} {
    dict set targets word_pt\[$b\] [dict get $words word_pt\[$b\]]
  }
  # Error words of channels 6 and 7 take the gains of channel 0.
  for {set chan 0} {$chan < 8} {incr chan} {
    set match $::sim_mask
    for {set b 0} {$b < 3} {incr b} {
      set bit [dict get $words chan($b)]
      set match [expr {$match & (($chan >> $b) & 1 ? $bit : [complement $bit])}]
    }
    set picked($chan) $match
  }
  set picked(0) [expr {$picked(0) | $picked(6) | $picked(7)}]
  for {set b 0} {$b < 4} {incr b} {
    set kp($b) 0
    for {set chan 0} {$chan < 6} {incr chan} {
      set kp($b) [expr {$kp($b) | ($picked($chan) & [dict get $words value($chan,$b)])}]
    }
  }
  dict set targets kp\[0\] $kp(0)
  dict set targets kp\[1\] $kp(1)
  set off [expr {$kp(0) & $kp(1) & $kp(2) & $kp(3)}]
  foreach step {0 1 2 3} {
    set low [expr {(($step & 1) ? $kp(0) : [complement $kp(0)]) & (($step & 2) ? $kp(1) : [complement $kp(1)])}]
    set high [expr {(($step & 1) ? $kp(2) : [complement $kp(2)]) & (($step & 2) ? $kp(3) : [complement $kp(3)])}]
    set fine($step) $low
    set coarse($step) [expr {$high & [complement $off]}]
  }
  dict set targets kp_fine\[3\] $fine(3)
  dict set targets kp_coarse\[2\] $coarse(2)
  dict set targets kp_coarse\[3\] $coarse(3)
  set test_mode [dict get $words test_mode]
  set srst [expr {($test_mode & [complement [dict get $words dsp_rst_n]]) | ([complement $test_mode] & [dict get $words srst_q])}]
  dict set targets srst $srst
  dict set targets srst_n [complement $srst]

  # The cone of the error register and the PT registers, back to registers and ports
  set pt_registers [find_registers "^${prefix}pt\\\[\[0-9\]\\\]\\.term\\\[\[0-9\]+\\\]\\$"]
  set sinks {}
  foreach inst [concat [find_registers "^${prefix}word_"] $pt_registers] {
    lappend sinks [[$inst findITerm D] getNet]
  }
  set sources [dict create]
  dict for {name net} $source_nets {
    dict set sources [$net getName] [dict get $words $name]
  }
  set cone [logic_cone [concat $sinks [dict values $source_nets]] $sources]
  set values [simulate $cone $sources]
  puts "lane $lane: [dict size $cone] nets traced back from [llength $sinks] register inputs, $::sim_width patterns"

  set bindings [bind_names "lane $lane" $targets $cone $values]
  foreach name {kp[0] kp[1] kp_fine[3] kp_coarse[2] kp_coarse[3] srst srst_n} {
    set nets [dict get $bindings $name]
    puts [format "  %-14s traced, %3d nets compute it, such as %s" $name [llength $nets] [[lindex $nets 0] getName]]
  }

  # PT REGISTERS
  # Each bit of the six PT registers must read word_pt of its bit today, through buffers or delay cells.
  set pt_sinks [dict create]
  foreach inst $pt_registers {
    regexp {term\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> bit
    set net [[$inst findITerm D] getNet]
    if {[dict get $values [$net getName]] != [dict get $words word_pt\[$bit\]]} {
      error "[$inst getName] does not read word_pt\[$bit\]"
    }
    dict lappend pt_sinks pt_rounded\[$bit\] [inst_center $inst]
  }
  if {[dict size $pt_sinks] != 24 || [llength $pt_registers] != 144} {
    error "lane $lane: [llength $pt_registers] PT register bits found, expected 6 x 24"
  }

  # The list's cells are placed by the first net of each name they read, so a name's nets are taken
  # nearest the PT registers first. The lane reset has over a hundred nets, and the one with fewest
  # loads is driven about 1 mm from lane 1's loop filter.
  set centre [list 0.0 0.0]
  foreach inst $pt_registers {
    lassign [inst_center $inst] x y
    set centre [list [expr {[lindex $centre 0] + $x / [llength $pt_registers]}] [expr {[lindex $centre 1] + $y / [llength $pt_registers]}]]
  }
  dict for {name nets} $bindings {
    set order {}
    foreach net $nets {
      lappend order [list [distance $centre [net_source_point $net]] $net]
    }
    dict set bindings $name [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}]
  }

  # SPARES
  set clock [clock_root [[lindex [find_registers "^${prefix}word_pt\\\[0\\\]\\$"] 0] findITerm CLK]]
  set placed [map_cells $cells $bindings $pt_sinks $prefix $clock spares]
  puts "lane $lane: cells of [setting ECO_CELLS]"
  report_mapping $placed

  foreach inst $pt_registers {
    regexp {term\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> bit
    reconnect [$inst findITerm D] [[block] findNet ${prefix}pt_rounded\[$bit\]]
  }

  set endpoints {}
  foreach inst $pt_registers {
    regexp {term\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> bit
    lappend endpoints pt_rounded\[$bit\] [$inst findITerm D]
  }
  check_rewired "lane $lane" $cells $bindings $values $prefix $endpoints
}

# REPORT
check_fanout "change (a)"
report_taken "change (a)"
report_spares "spares after change (a)" [spare_inventory]

reroute_changed change_a
save_stage
