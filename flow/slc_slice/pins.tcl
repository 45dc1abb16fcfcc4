# Every slice pin faces the hub, so all of them sit on the west edge. The
# request inputs take the south part of the edge and the rest the north part,
# each in proportion to its pin count.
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
set split [expr {round($die_height * [llength $request_pins] / ([llength $request_pins] + [llength $other_pins]))}]

set_io_pin_constraint -region left:0-$split -pin_names $request_pins
set_io_pin_constraint -region left:$split-* -pin_names $other_pins
