source [file join [file dirname [info script]] .. flow scripts common.tcl]
source [file join [file dirname [info script]] .. flow scripts eco.tcl]
source [file join [file dirname [info script]] antenna_guides.tcl]

set ::clock_tree_built 1
load_stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CHANGED NETS
set changed [dict create]
foreach path [setting ECO_NETS] {
  set file [open $path]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      dict set changed $name $net
    }
  }
  close $file
}
set unrouted 0
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
  }
}
puts "route B: [dict size $changed] changed nets, $unrouted nets with loads and no wires"

# HELD WIRES
# The changed nets are laid in sessions of their own, against stepping A's other wires held as fixed
# metal, and their wires are copied in. A net laid so may still sit too close to held metal, so the
# router then runs on the whole database and clears those markers, moving its neighbours only there.
set work [file dirname [setting STAGE_OUT]]
set ::env(HELD_DEF) $work/5_route_b_held.def
set ::env(HELD_DB) $work/5_route_b_held.odb
foreach {script log} {hold_wires.tcl route_b_hold.log route_held.tcl route_b_held.log} {
  set start [clock seconds]
  if {[catch {exec openroad -no_init -no_splash -threads [setting NUM_THREADS] -exit \
      [file join [file dirname [info script]] $script] > $work/logs/$log 2>@1} message]} {
    error "route B: $script failed, see $work/logs/$log: $message"
  }
  puts "route B: $script took [expr {[clock seconds] - $start}] s, log $work/logs/$log"
}

set held_db [odb::dbDatabase_create]
odb::read_db $held_db $::env(HELD_DB)
set held_block [[$held_db getChip] getBlock]
set copied 0
set missing {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  set source [$held_block findNet [$net getName]]
  if {$source ne "NULL" && [$source getWire] ne "NULL" && [copy_wire [$source getWire] $net]} {
    incr copied
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend missing [$net getName]
  }
}
odb::dbDatabase_destroy $held_db
puts "route B: $copied nets take their wires from the held route, [llength $missing] are left to the router: [join [lrange $missing 0 9] {, }]"

# NON-DEFAULT RULES
# The tree's root nets carry a wider-spacing rule, which their buf_16 drivers' own output and supply pins
# break on Metal1. A router session read from stepping A's final database finds 233 such markers, though
# the session that laid those wires ended with none, and clears them by moving the pin vias of clock
# nets far from any change. The rules are therefore taken off for this step and put back after it.
# Sign-off holds these nets to the LEF's spacing.
set rules [dict create]
foreach net [[block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules [$net getName] [$rule getName]
    $net setNonDefaultRule NULL
  }
}
puts "route B: non-default rules taken off [dict size $rules] nets"

set start [clock seconds]
detailed_route -output_drc [setting REPORT_DIR]/route_b.drc -droute_end_iter [setting DRT_END_ITERATION] -verbose 1
puts "route B: detailed route of the whole database took [expr {[clock seconds] - $start}] s"
init_antenna_estimate

# ANTENNAS
set violations [check_antennas -report_file [setting REPORT_DIR]/route_b.antenna]
puts "route B: $violations antenna violations"

# The router does not keep to the guides' layers, so a net whose estimate was low can still break the
# rule, and so can a net of stepping A that it laid again. Each such net loses its wires and is laid once
# more on jumper guides, whatever its estimate.
if {$violations} {
  set file [open [setting REPORT_DIR]/route_b.antenna]
  set offending {}
  foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [read $file]] {
    lappend offending $name
  }
  close $file
  foreach name [lsort -unique $offending] {
    set net [[block] findNet $name]
    set guides [read_guides $net]
    set jumpers [jumper_guides $guides]
    write_guides $net $jumpers
    odb::dbWire_destroy [$net getWire]
    puts [format "route B: %-40s laid again, estimated ratio %6.1f, %6.1f with jumpers" $name \
      [guide_antenna_ratio $net $guides] [guide_antenna_ratio $net $jumpers]]
  }
  set start [clock seconds]
  detailed_route -output_drc [setting REPORT_DIR]/route_b_antennas.drc -droute_end_iter [setting DRT_END_ITERATION] \
    -verbose 1
  puts "route B: second detailed route took [expr {[clock seconds] - $start}] s"
  set violations [check_antennas -report_file [setting REPORT_DIR]/route_b_second.antenna]
  puts "route B: $violations antenna violations after the second route"
}

dict for {name rule} $rules {
  set found [[block] findNonDefaultRule $rule]
  if {$found eq "NULL"} {
    error "route B: non-default rule $rule of $name not found"
  }
  [[block] findNet $name] setNonDefaultRule $found
}
puts "route B: non-default rules put back on [dict size $rules] nets"

save_stage
