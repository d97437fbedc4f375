source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]

set ::clock_tree_built 1
load_stage

set violations [check_placement -verbose -report_file_name [setting REPORT_DIR]/6_final.placement]
if {$violations ne "" && $violations != 0} {
  error "$violations placement violations"
}

# NAMES
# Verilog allows no wire and cell of one name, so a net that shares a cell's name is renamed.
set renamed 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[[block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "$renamed nets renamed away from cell names"

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
set final [file join [file dirname [setting STAGE_OUT]] 6_final]
global_connect
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pwr.v
write_sdc -no_timestamp $final.sdc
save_stage

# EXTRACTION
extract_routed $final.spef
report_electrical 6_final
report_stage 6_final

# MACRO OUTPUTS
# The SRAM outputs may drive only 64 fF, so their largest load at the slow corner is reported on its own.
set scene [sta::find_scene slow]
set loads {}
dict for {role macro} [memories] {
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
    lappend loads [list [expr {1e15 * [sta::Net_capacitance [$pin net] $scene max]}] $role/[[$iterm getMTerm] getName]]
  }
}
set loads [lsort -real -decreasing -index 0 $loads]
set out [open [setting REPORT_DIR]/6_final.macro_outputs w]
puts $out "[llength $loads] SRAM outputs; largest loads at slow (fF, wire and pins):"
foreach load [lrange $loads 0 9] {
  puts $out [format "  %-28s %6.1f" [lindex $load 1] [lindex $load 0]]
}
close $out
puts [format "6_final: largest SRAM output load %.1f fF (%s)" {*}[lindex $loads 0]]

# ELECTRICAL
# Slew, capacitance and fanout must be met on the extracted wires before the GDS is written; the shift
# mode is checked in a session of its own.
set report [setting REPORT_DIR]/6_final.electrical
report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 1000 > $report
if {[eco_stepping]} {
  lassign [listed_violations $report] left inherited
  puts "6_final: $inherited slew, capacitance or fanout violations on nets that the ECO left as they were"
} else {
  set left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [sta::max_fanout_violation_count]}]
}
if {$left} {
  error "6_final: $left slew, capacitance or fanout violations left in func, listed in 6_final.electrical"
}
