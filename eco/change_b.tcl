source [file join [file dirname [info script]] .. flow scripts common.tcl]
source [file join [file dirname [info script]] spares.tcl]

# CHANGE (B): LOCK-LOSS FLAGS AT STATUS BITS 16 AND 17
set ::clock_tree_built 1
load_stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} [setting GRT_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set cells [read_cell_list [setting ECO_CELLS]]
set spares [spare_inventory]
report_spares "spares before change (b)" $spares
expr {srand(2)}
set prefix u_regs.

# SOURCES
set words [dict create]
set source_nets [dict create]
proc add_source {name net {probability 0.5}} {
  upvar words words source_nets source_nets
  dict set words $name [random_word $probability]
  dict set source_nets $name $net
}
proc add_register {name pattern {probability 0.5}} {
  upvar words words source_nets source_nets
  add_source $name [register_pin_net $pattern Q] $probability
}

for {set b 0} {$b < 12} {incr b} {
  add_source haddr\[$b\] [port_net haddr\[$b\]] [expr {$b >= 4 ? 0.1 : 0.5}]
}
for {set b 0} {$b < 3} {incr b} {
  add_source hsize\[$b\] [port_net hsize\[$b\]] [expr {$b == 2 ? 0.2 : 0.5}]
}
foreach port {hsel hready htrans[1]} {
  add_source $port [port_net $port] 0.8
}
foreach port {hwdata[16] hwdata[17] hresetn} {
  add_source $port [port_net $port]
}
foreach {name pattern} {
  size_q[0] {^u_regs\.size_q\[0\]\$}
  size_q[1] {^u_regs\.size_q\[1\]\$}
  offset_q[0] {^u_regs\.offset_q\[0\]\$}
  offset_q[1] {^u_regs\.offset_q\[1\]\$}
  register_write_q {^u_regs\.register_write_q\$}
} {
  add_register $name $pattern
}
for {set chan 0} {$chan < 12} {incr chan} {
  add_register enable_q\[$chan\] "^u_regs\\.enable_q\\\[$chan\\\]\\$" 0.8
  add_register lock_held_q\[$chan\] "^u_regs\\.lock_held_q\\\[$chan\\\]\\$" 0.8
  add_register lock_sync\[$chan\] "^u_regs\\.g_lock_sync\\\[$chan\\\]\\.u_sync\\.q\\$" 0.9
}

# The transfer's register index takes the name of the req_index port that it drives.
for {set b 0} {$b < 2} {incr b} {
  if {[llength [find_registers "^u_regs\\.index_q\\\[$b\\\]\\$"]]} {
    add_register index_q\[$b\] "^u_regs\\.index_q\\\[$b\\\]\\$"
  } else {
    add_register index_q\[$b\] "^u_regs\\.req_index\\\[$b\\\]\\$"
    puts "index_q\[$b\] traced: register u_regs.req_index\[$b\], since the RTL assigns req_index = index_q"
  }
}

# STATE REGISTER
# Synthesis recoded the transfer state one-hot. ERROR_FIRST always goes on to ERROR_LAST, so ERROR_LAST
# is the state flop whose D is another state flop's Q, through a hold delay cell where the flow added one
# (run 11). Yosys names each register after its cell type, and
# IDLE is the one that resets to 1 (_DFF_PN1_), which the scan flop, resetting to 0, holds inverted.
set state_registers [find_registers {^u_regs\.state_q\[[0-9]+\]\$}]
set state_q_nets {}
foreach inst $state_registers {
  lappend state_q_nets [[[$inst findITerm Q] getNet] getName]
}
set idle {}
set error_last {}
foreach inst $state_registers {
  if {[regexp {_DFF_PN1_$} [$inst getName]]} {
    lappend idle $inst
  }
  if {[[unbuffered [[$inst findITerm D] getNet]] getName] in $state_q_nets} {
    lappend error_last $inst
  }
}
if {[llength $state_registers] != 5 || [llength $idle] != 1 || [llength $error_last] != 1} {
  error "the state register is not one-hot with one IDLE and one ERROR_LAST flop"
}
add_source idle_stored [[[lindex $idle 0] findITerm Q] getNet]
add_source state_error_last [[[lindex $error_last 0] findITerm Q] getNet]
puts "state_idle traced: inverse of [[lindex $idle 0] getName]/Q, which no net of stepping A carries"
puts "state_error_last traced: [[lindex $error_last 0] getName]/Q, whose D is another state flop's Q"

# Synthesis loads hrdata from a STATUS read only while ERROR_FIRST and SETTINGS_WAIT are low, and the
# equivalence check compares every code of the state flops, one-hot or not, so the list reads both flops.
# ERROR_FIRST drives ERROR_LAST's D, and SETTINGS_WAIT is the flop left whose D reads haddr[10].
set error_last_d [[unbuffered [[[lindex $error_last 0] findITerm D] getNet]] getName]
set error_first {}
set settings_wait {}
foreach inst $state_registers {
  set q [[[$inst findITerm Q] getNet] getName]
  if {$q eq $error_last_d} {
    lappend error_first $inst
  } elseif {$inst ni [concat $idle $error_last]} {
    set cone [logic_cone [list [[$inst findITerm D] getNet]] {}]
    if {[dict exists $cone haddr\[10\]]} {
      lappend settings_wait $inst
    }
  }
}
if {[llength $error_first] != 1 || [llength $settings_wait] != 1} {
  error "no single ERROR_FIRST flop or no single SETTINGS_WAIT flop among the state flops"
}
add_source state_error_first [[[lindex $error_first 0] findITerm Q] getNet]
add_source state_settings_wait [[[lindex $settings_wait 0] findITerm Q] getNet]
puts "state_error_first traced: [[lindex $error_first 0] getName]/Q, which ERROR_LAST's D reads"
puts "state_settings_wait traced: [[lindex $settings_wait 0] getName]/Q, the state flop left whose D reads haddr\[10\]"

# TRACED NAMES
# Each is the net whose value over the random words equals its RTL function of the registers and ports above.
set targets [dict create]
foreach name {hwdata[16] hwdata[17] hresetn hsize[0] hsize[1] hsize[2] haddr[0] haddr[1] register_write_q \
    index_q[0] index_q[1] state_error_last state_error_first state_settings_wait} {
  dict set targets $name [dict get $words $name]
}
for {set chan 0} {$chan < 12} {incr chan} {
  foreach name [list enable_q\[$chan\] lock_held_q\[$chan\] lock_sync\[$chan\]] {
    dict set targets $name [dict get $words $name]
  }
}
proc word {name} {
  upvar words words
  return [dict get $words $name]
}
set size0 [expr {[complement [word size_q\[0\]]] & [complement [word size_q\[1\]]]}]
set size1 [expr {[word size_q\[0\]] & [complement [word size_q\[1\]]]}]
set lane2 [expr {[complement [word offset_q\[0\]]] & [word offset_q\[1\]]}]
dict set targets strobe\[2\] [expr {($size0 & $lane2) | ($size1 & [word offset_q\[1\]]) | [word size_q\[1\]]}]
dict set targets take_n [complement [expr {[word hsel] & [word hready] & [word htrans\[1\]]}]]
dict set targets status_n [complement [expr {[word haddr\[3\]] & [complement [word haddr\[2\]]]}]]
set upper 0
for {set b 4} {$b < 12} {incr b} {
  set upper [expr {$upper | [word haddr\[$b\]]}]
}
dict set targets page [complement $upper]
set state_idle [complement [word idle_stored]]

# The cone of the register block and the bridges' payload registers, back to registers and ports
set sinks {}
set hrdata_registers {}
foreach inst [concat [find_registers {^u_regs\.}] [find_registers {^u_bridge[01]\.payload_}]] {
  lappend sinks [[$inst findITerm D] getNet]
}
foreach bit {16 17} {
  set register [find_registers "^u_regs\\.(hrdata|hrdata_q)\\\[$bit\\\]\\$"]
  if {[llength $register] != 1} {
    error "no single register for hrdata\[$bit\]"
  }
  dict set hrdata_registers $bit $register
}
set sources [dict create]
dict for {name net} $source_nets {
  dict set sources [$net getName] [dict get $words $name]
}
set cone [logic_cone [concat $sinks [dict values $source_nets]] $sources]
set values [simulate $cone $sources]
puts "register block: [dict size $cone] nets traced back from [llength $sinks] register inputs, $::sim_width patterns"

set bindings [bind_names "change (b)" $targets $cone $values]
foreach name {strobe[2] take_n status_n page} {
  set nets [dict get $bindings $name]
  puts [format "%s traced: %d nets compute it, such as %s" $name [llength $nets] [[lindex $nets 0] getName]]
}
foreach bit {16 17} {
  dict set bindings hrdata_d\[$bit\] [list [[[dict get $hrdata_registers $bit] findITerm D] getNet]]
}

# A cell that reads a name with no net is left out when a net of stepping A already computes its output.
set words_known [dict create state_idle $state_idle]
dict for {name nets} $bindings {
  dict set words_known $name [dict get $values [[lindex $nets 0] getName]]
}
set outputs [lmap cell $cells {dict get $cell output}]
set kept {}
foreach cell $cells {
  set missing {}
  foreach input [dict get $cell inputs] {
    if {$input ne "tie0" && ![dict exists $bindings $input] && $input ni $outputs} {
      lappend missing $input
    }
  }
  if {![llength $missing]} {
    lappend kept $cell
    continue
  }
  set output [dict get [evaluate_list [list $cell] $words_known] [dict get $cell output]]
  set nets [nets_with_value $cone $values $output]
  if {![llength $nets]} {
    error "[dict get $cell output] reads [join $missing {, }], which stepping A lacks, and no net computes it"
  }
  dict set bindings [dict get $cell output] $nets
  puts "[dict get $cell output] traced: [dict get $cell kind] left out, since it reads [join $missing {, }],\
    and [llength $nets] nets of stepping A compute it, such as [[lindex $nets 0] getName]"
}
set cells $kept

# SPARES
set sinks [dict create]
foreach bit {16 17} {
  dict set sinks hrdata_next\[$bit\] [list [inst_center [dict get $hrdata_registers $bit]]]
}
set clock [clock_root [[dict get $hrdata_registers 16] findITerm CLK]]
set placed [map_cells $cells $bindings $sinks $prefix $clock spares]
puts "cells of [setting ECO_CELLS]"
report_mapping $placed

# The flags reset with hresetn, as the other registers of the block do.
foreach lane {0 1} {
  set flop [[net_driver [[block] findNet ${prefix}loss_q\[$lane\]]] getInst]
  reconnect [$flop findITerm RESET_B] [nearest_net [dict get $bindings hresetn] [inst_center $flop]]
  puts "  [$flop getName]/RESET_B moved from its tie cell to [[[$flop findITerm RESET_B] getNet] getName]"
}

set endpoints {}
foreach bit {16 17} {
  set register [dict get $hrdata_registers $bit]
  reconnect [$register findITerm D] [[block] findNet ${prefix}hrdata_next\[$bit\]]
  lappend endpoints hrdata_next\[$bit\] [$register findITerm D]
}
check_rewired "change (b)" $cells $bindings $values $prefix $endpoints

# REPORT
check_fanout "change (b)"
report_taken "change (b)"
report_spares "spares after change (b)" [spare_inventory]

reroute_changed change_b
save_stage
