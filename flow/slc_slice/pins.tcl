# Every slice pin faces the hub, so all of them sit on the west edge, above
# the first tag macro, which stands at the edge and blocks M1 to M4. The
# request inputs take the south part of that span and the rest the north
# part, each in proportion to its pin count.
set request_pins {}
set other_pins {}
set block [ord::get_db_block]
foreach pin [$block getBTerms] {
  if {[$pin getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$pin getName]
  if {[string match sreq_* $name]} {
    lappend request_pins $name
  } else {
    lappend other_pins $name
  }
}

set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
# The span starts 2 um above the tag macros' north edge.
set low 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set low [expr {max($low, [ord::dbu_to_microns [[$inst getBBox] yMax]] + 2.0)}]
  }
}
set split [expr {round($low + ($die_height - $low) * [llength $request_pins] / ([llength $request_pins] + [llength $other_pins]))}]

set_io_pin_constraint -region left:[expr {round($low)}]-$split -pin_names $request_pins
set_io_pin_constraint -region left:$split-* -pin_names $other_pins
