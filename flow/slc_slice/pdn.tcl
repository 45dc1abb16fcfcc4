source flow/scripts/common.tcl

open_stage

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 carries only straps, in pairs 10.8 um apart, so that the top can route
# its crossing buses over the slice on the tracks between them. The slice's
# supply pins are these M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# STRAPS BESIDE THE MACROS
# The rows beside a macro end at its halo, and where the nearest M5 strap
# lies a whole pitch inside the row, the rail feeds the cells at the row end
# from one side only. Run 38's static drop peaked there at 0.93%, against
# 0.8%, at the clock gates of the raw data registers 5.2 um from the strap
# at the row end beside data SRAM 0. Each halo edge that faces rows gets a
# strap pair of its own just outside it, unless a strap of the pitch is
# already within 1.5 um or a macro at least as tall stands beside it.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_x_max [ord::dbu_to_microns [$core xMax]]
set macro_spans {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [expr {[ord::dbu_to_microns [$box xMin]] - 2.0}] [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set pair_width [expr {0.12 + 0.072 + 0.12}]
set edge_offsets {}
foreach span $macro_spans {
  lassign $span west east bottom top
  foreach {edge side} [list $west -1 $east 1] {
    set row_x [expr {$edge + $side * 0.2}]
    set covered [expr {$row_x <= $core_x || $row_x >= $core_x_max}]
    foreach other $macro_spans {
      lassign $other other_west other_east other_bottom other_top
      if {$row_x > $other_west && $row_x < $other_east && $other_bottom <= $bottom && $other_top >= $top} {
        set covered 1
      }
    }
    # The nearest strap of the pitch on the rows' side of the edge
    set k [expr {floor(($edge - $core_x - 2.7) / 5.4)}]
    if {$side < 0} {
      set strap [expr {$core_x + 2.7 + 5.4 * $k}]
      if {$strap + $pair_width > $edge} {
        set strap [expr {$strap - 5.4}]
      }
      set gap [expr {$edge - $strap - $pair_width}]
    } else {
      set strap [expr {$core_x + 2.7 + 5.4 * ($k + 1)}]
      if {$strap < $edge} {
        set strap [expr {$strap + 5.4}]
      }
      set gap [expr {$strap - $edge}]
    }
    if {$gap < 1.5} {
      set covered 1
    }
    if {!$covered} {
      set start [expr {$side < 0 ? $edge - 0.2 - $pair_width : $edge + 0.2}]
      lappend edge_offsets [format %.3f [expr {$start - $core_x}]]
    }
  }
}
foreach offset [lsort -unique -real $edge_offsets] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}
puts "pdn: [llength [lsort -unique $edge_offsets]] strap pairs beside macro halos at offsets $edge_offsets"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across the whole macro. Each macro gets its
# own M5 stripes, placed from its own edge so that no via lands on the end of
# a bar, and the core's M6 straps pass over it.
# The halo on the north side is 1.5 um, less than the 2 um by which the rows
# stop short of a macro, so that the rail of the first row above a macro gets
# its stacks to the M5 straps. With 2 um the halo edge lay 0.05 um below that
# rail over the tag pair, pdngen placed no stack on it, and the rail was fed
# only from the straps beyond the macro ends, about 43 um apart.
set sram_list {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_list [$master getName]] < 0} {
    lappend sram_list [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_list -halo {2.0 2.0 2.0 1.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# MARGIN UNDER THE ROW
# The 1 um strip between the macros and the die edge is the only straight
# horizontal path along the row, and the global router ran the read merge
# chain through it and overflowed there. It is blocked on every signal
# layer, so the chain climbs its channels to the north strip as planned.
# The blockage comes after the grid, whose rail vias it would otherwise stop.
# On M2, M3 and M5 it reaches the macros' south edge, since a 0.1 um gap
# left below it took M3 line ends in the channels that no spacing rule
# allows (run 33: four markers that rerouting the nets brought back). On M4,
# the macros' pin layer, it stops 0.1 um short of that edge, as it did in
# run 33: up to the edge, it stood too close to each macro's lowest pin, and
# the M4 wires that reach those pins broke the spacing rule against it
# (run 38: twelve markers, one at the lowest read data pin of each data,
# check and tag macro).
set block [ord::get_db_block]
set die [$block getDieArea]
set row_west [ord::dbu_to_microns [$die xMax]]
set row_east 0.0
set row_bottom [ord::dbu_to_microns [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_west [expr {min($row_west, [ord::dbu_to_microns [$box xMin]])}]
    set row_east [expr {max($row_east, [ord::dbu_to_microns [$box xMax]])}]
    set row_bottom [expr {min($row_bottom, [ord::dbu_to_microns [$box yMin]])}]
  }
}
proc margin_top {layer row_bottom} {
  return [expr {$layer eq "M4" ? $row_bottom - 0.1 : $row_bottom}]
}
foreach layer {M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu $row_west] 0 [ord::microns_to_dbu $row_east] [ord::microns_to_dbu [margin_top $layer $row_bottom]]
}

write_stage
