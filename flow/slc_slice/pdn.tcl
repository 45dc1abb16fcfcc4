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
