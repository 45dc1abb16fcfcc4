source flow/scripts/common.tcl
set block_dir $::env(SLICE_VIEW_DIR)

open_stage

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP GRID
# Bumps stand on a 50 um grid from (25, 25) with VDD and VSS alternating.
# Each bump column gets an M9 pair centred on it, VSS 1.2 um west of the
# bump centre and VDD 1.2 um east of it, so that a pad covers both and every
# bump lands on the strap of its own net. Each bump row gets an M8 pair the
# same way. The sign-off sources are those points. An offset places the
# centre of a pair's first strap.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set bump_pitch 50.0
set bump_offset 25.0
set m9_offset [expr {$bump_offset - 1.2 - $core_x}]
set m8_offset [expr {$bump_offset - 1.2 - $core_y}]

# M6 STRAPS
# The top's M6 straps continue the slices' own, at the same pitch and on the
# same tracks, so that the bands and channels lose no more M6 to power than
# the slices do. The offset is taken from the lowest M6 strap of the slice's
# abstract, wherever the slices stand.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "slc_slice"} {
    set slice $inst
  }
}
set lowest ""
foreach mterm [[$slice getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6" && ($lowest eq "" || [$box yMin] < $lowest)} {
        set lowest [$box yMin]
        set strap_width [ord::dbu_to_microns [$box getDY]]
      }
    }
  }
}
set strap_pitch 10.8
set slice_y [lindex [$slice getLocation] 1]
set strap_centre [expr {[ord::dbu_to_microns [expr {$slice_y + $lowest}]] + $strap_width / 2.0}]
set m6_offset [expr {fmod($strap_centre - $core_y, $strap_pitch)}]

# CORE GRID
# M1 and M2 rails, M5 stripes in the hub, channels and bands, the M6 straps,
# M7 straps across the whole strip, then M8 and M9 up to the bumps. The M9
# straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 25.0 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $bump_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 arrays break the GDS check of the wires.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# A slice's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells slc_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# REGISTER FILES
# Their supply pins are M4 bars across the macro, reached from M5 stripes of
# their own, which the M6 straps cross.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

# M6 BLOCKAGE AT THE SLICES' STRAP ROWS
# The routing view of the slice has no M6 obstruction, since the global
# router gave M7 no capacity across the strap rows of a block whose M6 is
# obstructed in its abstract (see route_view.tcl). A routing blockage of the
# top's own takes the place of each strap row, after pdngen, so that the
# grid is built as before. The rows are in the slice's own frame and follow
# each instance's orientation.
set rows_file [open $block_dir/slc_slice_m6.txt]
set rows [split [string trim [read $rows_file]] "\n"]
close $rows_file
set m6 [[ord::get_db_tech] findLayer M6]
set blockages 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "slc_slice"} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  foreach row $rows {
    lassign [lmap value $row {ord::microns_to_dbu $value}] x0 y0 x1 y1
    switch $orient {
      R0 { set shape [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
      MX { set shape [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
      MY { set shape [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
      R180 { set shape [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
      default { error "pdn: [$inst getName] has orientation $orient, which the strap rows do not follow" }
    }
    odb::dbObstruction_create [ord::get_db_block] $m6 {*}$shape
    incr blockages
  }
}
puts "pdn: $blockages M6 blockages at the slices' strap rows"

write_stage
