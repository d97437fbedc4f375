source [file join [file dirname [info script]] common.tcl]

read_db [setting STAGE_IN]

# Every routed layer is obstructed whole; the TopMetal1 cut-outs around the supply pins are made after.
write_abstract_lef -bloat_occupied_layers [setting HANDOFF_LEF_OUT]

foreach net {VDD VSS} {
  set bterm [[block] findBTerm $net]
  if {$bterm eq "NULL"} {
    error "no supply pin $net in [setting STAGE_IN]"
  }
  puts "$net: [llength [$bterm getBPins]] pins, [$bterm getSigType]"
}
