# WAY SELECTS
# Each bit of the stage 3 way select (u_data/stage3_select) gates its way's
# 128 read bits in that way's pair select (u_data/g_pair[p].u_merge), and is
# read in the data strip by one forwarding term only. Fenced into the strip
# with the rest of the data path, the select of the east pair stood up to
# 270 um from its gates, behind a 154 ps wire buffer, on the slice's worst
# path (run 32's final database, slice route 11). Global placement leaves a
# register with one load in the strip at the strip's edge of its net, so each
# register is moved here to the centroid of its pair select's cells, in the
# pair's channel, before the electrical repair buffers its net. A fence of
# two cells a channel made global placement diverge (run 34, first try).
proc place_way_selects {} {
  set block [ord::get_db_block]
  set selects {}
  set merge_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_data/stage3_select\\?\[([0-9]+)\\?\]} $name -> way]} {
      lappend selects $way $inst
    } elseif {[regexp {^u_data/g_pair\\?\[([0-9]+)\\?\]\.u_merge/} $name -> pair]} {
      dict lappend merge_cells $pair $inst
    }
  }
  if {[llength $selects] != 2 * 8 || [dict size $merge_cells] != 4} {
    error "way selects: found [expr {[llength $selects] / 2}] select registers and [dict size $merge_cells] pair selects, expected 8 and 4"
  }
  foreach {way inst} $selects {
    set cells [dict get $merge_cells [expr {$way / 2}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
      lassign [$cell getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $cells])}]
    set y [expr {round($sum_y / [llength $cells])}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    puts [format "way selects: %s from (%.1f, %.1f) to (%.1f, %.1f) um, centroid of %d cells" [$inst getName] \
      [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $cells]]
  }
}
place_way_selects
