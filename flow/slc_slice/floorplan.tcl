source flow/scripts/common.tcl

# NETLIST
read_kit_lefs
read_libraries
read_verilog $::env(INPUT)
link_design slc_slice
read_constraints

# AREAS
set block [ord::get_db_block]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Scan flops, port buffers, the clock tree and repair add about a quarter to
# the synthesized cell area, and the 54% target counts the final cells.
set cell_growth 1.25
set utilization 0.54
set core_area [expr {($macro_area + $cell_growth * $cell_area) / $utilization}]

# CORE AND DIE
# The core is 3:1, but never lower than the data macros plus a 20 um strip,
# and never narrower than the macro row with its channels (below).
set row_height 0.270
set site_width 0.054
set data_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set core_height [expr {max(sqrt($core_area / 3.0), $data_height + 20.0)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# MACROS
# Every macro stands on the south edge in mirrored pairs, west to east: the
# tags, the check bits, then the data ways in order. A pair is MY then R0, so
# both pin edges face the channel between them, and the pin-free edges of
# neighbouring pairs abut. The tags are only 46.8 um tall, which leaves the
# west end open above them for the control logic and for the traffic between
# the pins and the row.
proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_width {master} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
}

set pairs [list [macros_of fakeram7_64x256] [macros_of fakeram_256x64]]
foreach {first second} [macros_of fakeram_256x128] {
  lappend pairs [list $first $second]
}

# The tag pair puts about 1,040 pins into its channel and a data pair about
# 540, and each pin's wire leaves the channel upward on M3 or M5, since the
# macros block M1 to M4. The tag channel is therefore 33 um and the others at
# least 14 um, which widens the core beyond the 3:1 area where needed. The
# first tag macro stands at the west edge of the core, and every pin sits on
# that edge above it (pins.tcl), so that no logic lies west of the tags. With
# an 18 um column beside the edge, nets between the column and the tag channel
# found no horizontal track across the tag macro and climbed over its north
# edge, at 2 to 4.5 times their half perimeter, clock nets among them, and the
# global route overflowed at the channel's mouth.
set west_column 0.0
set tag_channel 33.0
set min_channel 14.0
set macro_width 0.0
foreach pair $pairs {
  foreach macro $pair {
    set macro_width [expr {$macro_width + [master_width [[[$block findInst $macro] getMaster] getName]]}]
  }
}
set other_pairs [expr {[llength $pairs] - 1}]
set needed [expr {$west_column + $macro_width + $tag_channel + $other_pairs * $min_channel}]
if {$core_width < $needed} {
  set core_width [expr {ceil($needed / $site_width) * $site_width}]
}
set free [expr {$core_width - $west_column - $macro_width - $tag_channel}]
set channel [expr {floor($free / $other_pairs / $site_width) * $site_width}]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "floorplan: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $macro_area $cell_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: tag channel %.2f um, %d pairs with %.2f um channels" $tag_channel $other_pairs $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set x [expr {$margin + $core_width - $macro_width - $tag_channel - $other_pairs * $channel}]
foreach pair $pairs {
  lassign $pair west east
  set gap [expr {$pair eq [lindex $pairs 0] ? $tag_channel : $channel}]
  place_macro -macro_name $west -location [list $x $margin] -orientation MY
  set x [expr {$x + [master_width [[[$block findInst $west] getMaster] getName]] + $gap}]
  place_macro -macro_name $east -location [list $x $margin] -orientation R0
  set x [expr {$x + [master_width [[[$block findInst $east] getMaster] getName]]}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# DATA PATH
# The data array's logic apart from the pair selects (the read chain joins,
# the stage 3 and 4 registers, the syndrome, the write data and the check-row
# buffer) is fenced into the strip north of the check and data macros, since
# its buses reach every pair. Left free, the joins settled at the foot of the
# channels beside the pair selects, and the rest by the first data pair, and
# their buses ran straight across the macros, where no horizontal track is
# free. The pair selects stay free beside their pins.
set strip_bottom [expr {$margin + $data_height + 2.0}]
set strip_top [expr {$margin + $core_height}]
set data_west [expr {min([[[$block findInst [lindex [macros_of fakeram_256x64] 0]] getBBox] xMin], \
  [[[$block findInst [lindex [macros_of fakeram_256x64] 1]] getBBox] xMin])}]
source flow/slc_slice/way_selects.tcl
# The way select cells that way_selects.tcl moves into the channels stay out
# of the group: all of them in the channel form, all but the registers in the
# edge form, none in the strip form.
set select_cells {}
dict for {way cells} [way_select_cells] {
  switch [way_select_mode] {
    channel {lappend select_cells {*}$cells}
    edge {lappend select_cells {*}[lrange $cells 1 end]}
  }
}
set data_members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_data/* $name] && ![regexp {\.u_merge/} $name] && ![[$inst getMaster] isBlock]
      && $inst ni $select_cells} {
    lappend data_members $inst
  }
}
set region [odb::dbRegion_create $block data_path]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $data_west [ord::microns_to_dbu $strip_bottom] \
  [ord::microns_to_dbu [expr {$margin + $core_width}]] [ord::microns_to_dbu $strip_top]
set group [odb::dbGroup_create $region data_path]
foreach inst $data_members {
  $group addInst $inst
}
puts "floorplan: data path, [llength $data_members] cells north of the row"
if {[llength [lsearch -all -regexp [lmap inst $data_members {$inst getName}] {\.u_join/}]] != 3 * 128} {
  error "floorplan: the data path group lacks read chain joins"
}

puts "floorplan: [llength $select_cells] way select cells left out of the data path group ([way_select_mode] form)"

# ROWS
# Rows stop 2 um from every macro, which leaves room for its supply vias and
# the cells that buffer its pins.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 2.0

# PINS
source flow/slc_slice/pins.tcl
place_pins -hor_layers $pin_layers_hor($level) -ver_layers $pin_layers_ver($level) -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

write_stage
