source [file join [file dirname [info script]] common.tcl]

load_stage

# Own swap by odb: OpenROAD's scan_replace crashes on IHP once the grid exists, and its stitcher mixes clocks.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc own_net {inst pin} {
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$inst getName]_[string tolower $pin]]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set twins [scan_twins]
set swapped [dict create]
foreach inst [[block] getInsts] {
  set old [[$inst getMaster] getName]
  if {![dict exists $twins $old]} {
    continue
  }
  set name [$inst getName]
  set master [[ord::get_db] findMaster [dict get $twins $old]]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }

  # Until the chains are stitched, each flop shifts in its own output.
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [own_net $flop Q]
  dict incr swapped "$old -> [$master getName]"
}

dict for {pair count} $swapped {
  puts [format "%-40s %6d" $pair $count]
}

# Every register must now be a scan flop.
set plain 0
foreach inst [[block] getInsts] {
  set class [cell_class $inst]
  if {$class eq "flop" || $class eq "latch"} {
    puts "not scanned: [$inst getName] [[$inst getMaster] getName]"
    incr plain
  }
}
if {$plain} {
  error "$plain registers have no scan twin"
}

save_stage
report_stage 2_scan
