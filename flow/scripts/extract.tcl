# Extraction of the routed design as sign-off makes it: the kit's OpenRCX pattern rules, the cut
# resistances of the kit's technology LEF, and the capacitance scaled by 1.12 at the slow corner (max RC)
# and by 0.88 at the fast one (min RC). Unscaled, the first routed design read 0.53 ns of setup better
# than at sign-off.
set ::extract_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::extract_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]

proc extract_routed {spef} {
  foreach {name ohms} $::extract_cut_ohms {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "no layer $name in the technology"
    }
    $layer setResistance $ohms
  }
  if {![file exists $::extract_rules]} {
    error "no extraction rules at $::extract_rules"
  }
  if {![info exists ::extract_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extract_corner_defined 1
  }
  extract_parasitics -ext_model_file $::extract_rules
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef].$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled} found] || $found != 1} {
      error "the capacitance unit of $spef could not be scaled for the $corner corner"
    }
    read_spef -corner $corner $scaled
  }
}

# Pins over their slew or capacitance limit, over every corner.
proc report_electrical {label} {
  puts [format "%s: %d pins over max slew, %d pins over max capacitance" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
