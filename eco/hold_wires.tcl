source [file join [file dirname [info script]] .. flow scripts common.tcl]

# HELD WIRES
# Every routed signal net that the changes leave becomes a special net, its wires turned into special
# shapes, and the design is written as DEF. A router session read from that DEF sees them as fixed metal
# and lays only the changed nets. Done on the database itself, the router ends with a crash in
# updateDbAccessPoints, so the routing runs in a session of its own.
read_db [setting STAGE_IN]

set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  $net setSpecial
  incr held
}
puts "held wires: $held nets held as special nets, $shapes shapes"
write_def [setting HELD_DEF]
