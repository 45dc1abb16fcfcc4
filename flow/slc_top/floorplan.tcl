source flow/scripts/common.tcl
set block_dir $::env(SLICE_VIEW_DIR)

# NETLIST
read_kit_lefs
read_libraries
read_verilog $::env(INPUT)
link_design slc_top
read_constraints

# AREAS
# Every plain flop is counted at the size of the scan flop that replaces it
# after the floorplan.
set block [ord::get_db_block]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_flop_area [expr {[ord::dbu_to_microns [$scan_flop getWidth]] * [ord::dbu_to_microns [$scan_flop getHeight]]}]
set cell_area 0.0
set regfile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match DFFHQN* [$master getName]]} {
    set area $scan_flop_area
  }
  if {[$master getName] eq "fakeregfile_128x64"} {
    set regfile_area [expr {$regfile_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}
lassign [master_size slc_slice] slice_width slice_height
lassign [master_size fakeregfile_128x64] regfile_width regfile_height

# STRIP
# Four slices in a row east of the hub, 10 um channels between them, and
# bands along the north and south edges for the crossing buses. Each band is
# 44 rows (11.88 um), the most whole rows within the 12 um allowed for a
# channel, since bands of 8.1 um left M6 over u_slice0 overflowing. The hub
# holds all of the top's own cells with the slices' growth allowance at 40%,
# and is never narrower than 160 um. At the slices' 54% the routability
# inflation of global placement (44%) and its density of 0.6 pushed half of
# the writeback buffer out of the hub into the bands (top placement 3).
set row_height 0.270
set site_width 0.054
set band 11.88
set channel 10.044
set cell_growth 1.25
set utilization 0.40
set core_height [expr {$slice_height + 2 * $band}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set hub_width [expr {($cell_growth * $cell_area + $regfile_area) / $utilization / $core_height}]
set hub_width [expr {ceil(max($hub_width, 160.0) / $site_width) * $site_width}]
set core_width [expr {$hub_width + 4 * ($channel + $slice_width)}]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.0f um2, hub %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $hub_width $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
# West to east in instance order, all in R0 so that every copy has its pins
# on its west edge, facing the hub.
proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set x [expr {$margin + $hub_width + $channel}]
set y [expr {$margin + $band}]
foreach slice [macros_of slc_slice] {
  place_macro -macro_name $slice -location [list $x $y] -orientation R0
  set x [expr {$x + $slice_width + $channel}]
}

# REGISTER FILES
# A column at the west end of the hub, with the pins facing east into the
# writeback buffer's region beside it. At the hub's east end the column took
# M2 and M4 from 105 of the exit's 141 um, and the buffer's own nets crossed
# it (top placement 14).
set x [expr {$margin + 4.0}]
set y [expr {$margin + $band}]
foreach regfile [macros_of fakeregfile_128x64] {
  place_macro -macro_name $regfile -location [list $x $y] -orientation MY
  set y [expr {$y + $regfile_height + 2.0}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# M5 BLOCKAGE OVER THE SLICES
# The slice view that the top reads has no M5 or V5 obstruction, since the
# global router drops most of M6 over a block whose M5 is obstructed in its
# abstract. A routing blockage of the top's own takes its place over the
# whole slice, and detailed routing honours it as any other blockage. No top
# via can land on M5 under it, so V5 needs no blockage.
set m5 [[ord::get_db_tech] findLayer M5]
foreach slice [macros_of slc_slice] {
  set box [[$block findInst $slice] getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  puts [format "floorplan: M5 blockage over %s, %.3f %.3f %.3f %.3f um" $slice \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# ROWS
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 2.0

# PINS
source flow/slc_top/pins.tcl
place_pins -hor_layers $pin_layers_hor($level) -ver_layers $pin_layers_ver($level) -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

write_stage
