# WAY SELECTS
# Each bit of the stage 3 way select (u_data/stage3_select) gates its way's
# 128 read bits in that way's pair select (u_data/g_pair[p].u_merge), and is
# read in the data strip by one forwarding term only. Fenced into the strip
# with the rest of the data path, the select of the east pair stood up to
# 270 um from its gates, behind a 154 ps wire buffer, on the slice's worst
# path (run 32's final database, slice route 11).
#
# SLICE_WAY_SELECTS chooses where the registers and the inverters or buffers
# that they drive outside the pair selects stand after the last global
# placement, before the electrical repair buffers their nets:
#   strip    where the placer put them, the registers in the strip;
#   edge     each register at the strip's south edge straight above its pair's
#            channel, among the strip's register tree leaves, and its
#            inverters and buffers at its pair select's centroid, in the
#            channel, beside the 128 gates that they drive;
#   channel  register, inverters and buffers at the pair select's centroid,
#            clocked from their way's SRAM clock pin buffer (cts.tcl).
# In the channel form the registers were clocked up to 140 ps after the
# syndrome registers that they feed (runs 34 to 36, slice route 13), and in
# the edge form the builder still put them on late leaves, at 458 to 507 ps
# against the syndrome registers' 317 ps, which ended the tree stage at
# -209.0 ps at SS; the strip form ended it at -31.2 ps, with the registers at
# about 390 ps (runs 37 and 38, slice route 14). The strip form is the
# default. A fence of two cells a channel made global placement diverge
# (run 34, first try).
proc way_select_mode {} {
  set mode [expr {[info exists ::env(SLICE_WAY_SELECTS)] ? $::env(SLICE_WAY_SELECTS) : "strip"}]
  if {$mode ni {strip edge channel}} {
    error "way selects: SLICE_WAY_SELECTS is '$mode', expected strip, edge or channel"
  }
  return $mode
}

# The cells of each way's select: the register, then every inverter or buffer
# that it drives outside the pair selects, through any number of them, except
# those that the floorplan put into a group. The timing-driven placement
# buffers the register's output, and in run 34's second try the select still
# ran from the channel to a buffer left in the middle of the slice and back
# (110 ps).
proc way_select_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^u_data/stage3_select\\?\[([0-9]+)\\?\]} [$inst getName] -> way]} {
      continue
    }
    set members [list $inst]
    for {set index 0} {$index < [llength $members]} {incr index} {
      foreach iterm [[lindex $members $index] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$load_inst getMaster] getName]]
              && ![regexp {\.u_merge/} [$load_inst getName]] && [$load_inst getGroup] eq "NULL"
              && $load_inst ni $members} {
            lappend members $load_inst
          }
        }
      }
    }
    dict set cells $way $members
  }
  if {[dict size $cells] != 8} {
    error "way selects: found [dict size $cells] select registers, expected 8"
  }
  return $cells
}

proc place_way_selects {} {
  set mode [way_select_mode]
  if {$mode eq "strip"} {
    puts "way selects: left where global placement put them (strip)"
    return
  }
  set block [ord::get_db_block]
  set merge_cells [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^u_data/g_pair\\?\[([0-9]+)\\?\]\.u_merge/} [$inst getName] -> pair]} {
      dict lappend merge_cells $pair $inst
    }
  }
  if {[dict size $merge_cells] != 4} {
    error "way selects: found [dict size $merge_cells] pair selects, expected 4"
  }
  # The strip's south edge, two rows in, for the registers of the edge form.
  set region [$block findRegion data_path]
  if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
    error "way selects: the data path region with one box is missing"
  }
  set edge_y [expr {[[lindex [$region getBoundaries] 0] yMin] + [ord::microns_to_dbu 0.54]}]
  dict for {way cells} [way_select_cells] {
    set sum_x 0.0
    set sum_y 0.0
    set pair_cells [dict get $merge_cells [expr {$way / 2}]]
    foreach cell $pair_cells {
      lassign [$cell getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $pair_cells])}]
    set y [expr {round($sum_y / [llength $pair_cells])}]
    foreach inst $cells {
      lassign [$inst getLocation] old_x old_y
      if {$mode eq "edge" && $inst eq [lindex $cells 0]} {
        $inst setLocation $x $edge_y
      } else {
        $inst setLocation $x $y
      }
      lassign [$inst getLocation] new_x new_y
      puts [format "way selects: %s from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
        [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y]]
    }
  }
}
