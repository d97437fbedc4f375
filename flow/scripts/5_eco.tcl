source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco.tcl]

# ECO ON THE ROUTED DESIGN
# Slew, capacitance, setup and hold are repaired against the routed wires, extracted as sign-off extracts
# them. Only new and resized cells move, and the nets that they change get new guides.
set ::clock_tree_built 1
load_stage
set_dont_use [setting DONT_USE_CELLS]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} [setting GRT_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}
set scratch [file join [file dirname [setting STAGE_OUT]] 5_eco_scratch]
file mkdir $scratch

extract_routed $scratch/before.spef
report_electrical "before ECO"
report_stage 5_eco_before

# Cell placement and the pins of every net before the repairs
remove_fillers
set snapshot [eco_snapshot]

# Nets made before the incremental global route starts get no guides, and the detailed router skips a net
# without guides. On run 11 four clock nets of the sink buffers below were left unrouted so.
global_route -start_incremental

# CLOCK SINKS ON BRANCH NETS
# The tree builder left a few registers on branch nets, which also feed leaf buffers and run for hundreds of
# microns. On run 09 one such flop, 190 um from its buf_16, saw 157.8 ps of clock slew at typical against
# 150. Each is moved to the nearest leaf of the same branch that has room and lies within a cluster's
# diameter, or else gets a leaf buffer of its own beside it, so that it is clocked through one buffer as
# its neighbours are.
set moved 0
set buffered 0
set sink_buffer [[ord::get_db] findMaster [setting CLOCK_SINK_BUFFER]]
# A leaf farther than a cluster's diameter may lie across a macro. On the first try a flop moved to a leaf
# 177 um away, and the router ran its clock wire north over the macro on Metal5, shorting five straps.
set reach [dbu [setting CTS_CLUSTER_DIAMETER]]
foreach driver [[block] getInsts] {
  if {![regexp {^clkbuf_} [$driver getName]] || [regexp {^clkbuf_leaf_} [$driver getName]]} {
    continue
  }
  set branch [[$driver findITerm X] getNet]
  if {$branch eq "NULL"} {
    continue
  }
  set leaves {}
  set registers {}
  foreach iterm [$branch getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^clkbuf_leaf_} [$inst getName]]} {
      lappend leaves [[$inst findITerm X] getNet]
    } elseif {[is_scan_flop [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {![llength $leaves]} {
    continue
  }
  foreach iterm $registers {
    set register [$iterm getInst]
    lassign [$register getLocation] x y
    set best NULL
    set best_distance 1e30
    foreach leaf $leaves {
      if {[llength [$leaf getITerms]] > [setting CTS_CLUSTER_SIZE]} {
        continue
      }
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance && $distance <= $reach} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    if {$best ne "NULL"} {
      $iterm connect $best
      incr moved
      puts [format "clock sinks: %s moved from %s to %s, %.1f um from its buffer" [$register getName] \
        [$branch getName] [$best getName] [um $best_distance]]
      continue
    }
    set name clkbuf_sink_[incr buffered]
    set buffer [odb::dbInst_create [block] $sink_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    $iterm connect $net
    puts "clock sinks: [$register getName] on [$branch getName] gets leaf buffer $name"
  }
}
puts "clock sinks: $moved registers moved from branch nets to leaf nets, $buffered given leaf buffers of their own"

# On run 13 the final ECO gave a clock gate 2 mm from its leaf buffer a buffer of its own, and the
# repairs there, timing the new wire by estimate, read its worst path at no worse than -0.037 ns where
# extraction gave -0.209 ns. The buffers are therefore put in here, ahead of the second route.
buffer_slow_clock_sinks "clock sinks on long nets"

# REPAIRS
# A net that the repairs create has no extracted wire, so the resizer would take the smallest buffer for
# it. On run 08 such a buf_1 came to drive 233 fF of routed wire on the worst path, so buffers below
# buf_4 are kept out here. The second route takes every wire afresh from its guides, hence the margins.
# With those out, run 09's repair took delay cells as fanout buffers, and one put 0.97 ns on the worst
# path, so delay cells are kept for hold repair alone.
set_dont_use [concat [setting DONT_USE_CELLS] sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*]
repair_design -verbose -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN]
repair_timing -setup -verbose -setup_margin [setting ECO_SETUP_MARGIN] -repair_tns [setting TNS_END_PERCENT]
remove_rebuffer_chains
repair_timing -setup -verbose -setup_margin [setting ECO_SETUP_MARGIN] -repair_tns [setting TNS_END_PERCENT] -skip_buffering
unset_dont_use sg13g2_dlygate*
repair_timing -hold -verbose -hold_margin [setting HOLD_MARGIN] -max_buffer_percent [setting HOLD_BUFFER_PERCENT]

# LEGALIZATION
legalize_changed [lindex $snapshot 0] "ECO repairs"

eco_reroute_changed $snapshot 5_eco
save_stage
report_stage 5_eco
