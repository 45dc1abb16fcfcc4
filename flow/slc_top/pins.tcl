# The requester ports face the CPU cluster fabric on the north edge and the
# memory port faces the memory controller on the south edge, both over the
# hub. AHB-Lite, test, clocks and resets sit on the west edge.
set block [ord::get_db_block]
set north_pins {}
set south_pins {}
set west_pins {}
foreach pin [$block getBTerms] {
  if {[$pin getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$pin getName]
  if {[string match req* $name] || [string match rsp* $name]} {
    lappend north_pins $name
  } elseif {[string match m_axi_* $name]} {
    lappend south_pins $name
  } else {
    lappend west_pins $name
  }
}

# The hub spans the west end up to the channel of the westmost slice.
set hub_end ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_slice"} {
    set west_edge [ord::dbu_to_microns [[$inst getBBox] xMin]]
    if {$hub_end eq "" || $west_edge < $hub_end} {
      set hub_end $west_edge
    }
  }
}
set hub_end [expr {int($hub_end) - 10}]

set_io_pin_constraint -region top:0-$hub_end -pin_names $north_pins
set_io_pin_constraint -region bottom:0-$hub_end -pin_names $south_pins
set_io_pin_constraint -region left:* -pin_names $west_pins
