source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [setting STAGE_IN]

# CLOCKS
# Before the tree is built, registers and clock gates hang on the clk_dsp port's own net.
set root [[block] findBTerm clk_dsp]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  error "clk_dsp has no net in [setting STAGE_IN]"
}
set tree_built 1
foreach iterm [[$root getNet] getITerms] {
  if {[$iterm isInputSignal] && [cell_class [$iterm getInst]] ne "buffer_inverter"} {
    set tree_built 0
    break
  }
}
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : ""}]
if {$spef ne ""} {
  read_spef -corner slow $spef
  set parasitics "read from $spef"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "eco slack: [setting STAGE_IN]"
puts "  clocks [expr {$tree_built ? "propagated" : "ideal"}], parasitics $parasitics, slow corner"
if {$spef eq "" && [grt::have_detailed_routes]} {
  puts "  note: the database is routed, but its wires are estimated because no ECO_SPEF is given"
}

# REGISTERS
# Names are matched with the database's escapes taken out (pt[5].term[9], not pt\[5\].term\[9\]). A register
# goes by its own name or by its Q net's, since the spare flops that stepping B takes keep their cell names.
# An empty ECO_FROM times the paths from every start point, outside the loop filter too.
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : ""}]
set to [setting ECO_TO]
set starts [dict create 0 {} 1 {}]
set ends [dict create 0 {} 1 {}]
foreach inst [[block] getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  set names [list [$inst getName]]
  set q [[$inst findITerm Q] getNet]
  if {$q ne "NULL"} {
    lappend names [$q getName]
  }
  foreach name $names {
    if {![regexp {^u_lane([01])[./]u_loop_filter[./](.*)$} [string map {\\ ""} $name] -> lane rest]} {
      continue
    }
    if {$from ne "" && [regexp ^$from $rest]} {
      dict lappend starts $lane [sta::find_instance [$inst getName]]
    }
    if {[regexp ^$to $rest] && ($name eq [$inst getName] || [string match spare_* [$inst getName]])} {
      dict lappend ends $lane [sta::find_pin [$inst getName]/D]
    }
    break
  }
}

# SLACK
set bar [setting ECO_SLACK_MIN]
set failures 0
foreach lane {0 1} {
  set start_cells [dict get $starts $lane]
  set end_pins [dict get $ends $lane]
  puts ""
  if {$from eq ""} {
    puts "lane $lane: every start point, [llength $end_pins] registers match $to"
    set from_cells {}
  } else {
    puts "lane $lane: [llength $start_cells] registers match $from, [llength $end_pins] match $to"
    set from_cells [list -from $start_cells]
  }
  if {($from ne "" && ![llength $start_cells]) || ![llength $end_pins]} {
    puts "FAIL lane $lane no registers to time"
    incr failures
    continue
  }
  set paths [find_timing_paths {*}$from_cells -to $end_pins -path_delay max -scenes slow \
    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL lane $lane no path from $from to $to"
    incr failures
    continue
  }
  puts [format "  %9s  %s" slack_ns "start -> end"]
  foreach path_end [lrange $paths 0 4] {
    puts [format "  %9.3f  %s -> %s" [path_slack $path_end] \
      [get_full_name [sta::path_end_property $path_end startpoint]] [get_full_name [$path_end pin]]]
  }

  # A new search frees the path ends, so the worst one is read out before it is reported in full.
  set worst [lindex $paths 0]
  set slack [path_slack $worst]
  set start_pin [sta::path_end_property $worst startpoint]
  set end_pin [$worst pin]
  report_checks -from $start_pin -to $end_pin -path_delay max -scenes slow -fields {fanout cap slew} -digits 3
  if {$slack < $bar} {
    puts [format "FAIL lane %d worst %.3f ns below %.3f ns" $lane $slack $bar]
    incr failures
  } else {
    puts [format "pass lane %d worst %.3f ns, at least %.3f ns" $lane $slack $bar]
  }
}

puts ""
if {$failures} {
  puts "ECO SLACK FAIL"
  error "$failures lanes short of $bar ns from $from to $to"
}
puts "ECO SLACK PASS"
