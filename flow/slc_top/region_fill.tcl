# REGION FILL
# The legalizer lets no cell into a region's rows unless it belongs to that
# region, so every cell that stands in them after repair and scan stitching
# joins the region's group. The fill of a region is then the area of its
# group over the area of its rows, and legalization is not started above
# the given limit, because a full region made it search for 15 minutes
# without an answer (top placement 5).
proc region_rows {} {
  set block [ord::get_db_block]
  set first_row [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
  set row_base [$first_row yMin]
  set rows_of [dict create]
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      dict lappend rows_of [$box yMin] [list [$box xMin] [$box xMax] $group]
    }
  }
  return [list $row_height $row_base $rows_of]
}

proc adopt_cells_into_regions {} {
  set block [ord::get_db_block]
  lassign [region_rows] row_height row_base rows_of
  set adopted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} {
      continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set row [expr {$y - ($y - $row_base) % $row_height}]
    if {![dict exists $rows_of $row]} {
      continue
    }
    foreach span [dict get $rows_of $row] {
      lassign $span x0 x1 group
      if {$x >= $x0 && $x < $x1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "region fill: $adopted cells in region rows joined their region"
}

# CELLS OFF THE ROWS
# Global placement and repair leave cells over the slices, where there is no
# row, up to 59 um from the nearest band. Next to a channel their nearest rows
# belong to a region, which the legalizer never gives to a cell outside it,
# so legalization searched for 15 minutes (top placement 6). Before every
# legalization each such cell is moved to the nearest rows outside the
# regions that are less than row_fill full, in bins of 5 um along the row.
# With a limit of 60% the cells near the requester pins moved 123 um on
# average (top placement 7), so the limit only keeps a cell out of a bin that
# the legalizer could not spread within its reach.
# A region member that stands outside its region goes to the nearest bin of
# it, and a hub cell that stands east of the hub goes back into the hub.
# HUB UNITS
# The hub has no region of its own, since the legalizer's pass over a group
# of 44,000 cells did not end within 15 minutes (top placement 6). Left free,
# a hub register whose output crosses the strip is pulled after its load, so
# the switch register of lane 3 stood 650 um east of its arbiter (top
# placement 4). settle_cells moves hub cells that stand east of the hub back
# into its rows. The port buffers count as hub cells, since global placement
# spread 35 of them along the north band, up to 330 um from their pins.
set hub_pattern {^(input|output)[0-9]+$|^(u_port[0-9]|u_wbuf|u_rsp_return|u_class_table|u_error_counters|u_axi_wr|u_ahb_regs|u_table_sync|u_shift_clocks|u_[a-z]+_reset_sync|u_[a-z0-9]+_clock_mux)[./]|^g_lane\\?\[[0-9]+\\?\]\.u_switch[./]}

# Repair's buffers on a hub unit's net carry the unit's name, but a net
# that crosses the strip needs them along the band. Pulled back into the hub
# they left 390 um of the response bus from channel 1 without a repeater
# (-348 ps, top placement 10), so they stay where repair put them.
proc is_repair_buffer {inst} {
  return [regexp {(^|[./])(wire|rebuffer|split|load_slew|max_cap|max_length|fanout)[0-9]+$} [$inst getName]]
}

proc bin_at {index kind y x} {
  upvar bin_x1 bin_x1
  if {![dict exists $index $kind $y]} {
    return -1
  }
  lassign [dict get $index $kind $y] starts members
  set position [lsearch -sorted -integer -bisect $starts $x]
  if {$position < 0} {
    return -1
  }
  set bin [lindex $members $position]
  if {$x >= [lindex $bin_x1 $bin]} {
    return -1
  }
  return $bin
}

# The nearest bin with room for the cell in the caller's frame, on the given
# side of the strip's middle (1 south, 0 north, empty for either).
proc settle_search {side} {
  upvar x x y y width width home home kind kind limit limit middle middle
  upvar columns columns column column column_count column_count
  upvar bin_x0 bin_x0 bin_x1 bin_x1 bin_room bin_room
  set best ""
  for {set offset 0} {$offset <= $column_count} {incr offset} {
    if {$best ne "" && ($offset - 1) * $column >= [lindex $best 0]} {
      break
    }
    set candidates [list [expr {$home - $offset}]]
    if {$offset > 0} {
      lappend candidates [expr {$home + $offset}]
    }
    foreach candidate $candidates {
      if {![dict exists $columns [list $kind $candidate]]} {
        continue
      }
      set gap [expr {max(0, $candidate * $column - $x, $x - ($candidate + 1) * $column)}]
      lassign [dict get $columns [list $kind $candidate]] ys members
      set position [lsearch -sorted -integer -bisect $ys $y]
      foreach direction {-1 1} {
        set i [expr {$direction < 0 ? $position : $position + 1}]
        while {$i >= 0 && $i < [llength $members]} {
          set row [lindex $ys $i]
          set dy [expr {abs($row - $y)}]
          if {$best ne "" && $dy + $gap >= [lindex $best 0]} {
            break
          }
          if {$side ne "" && ($row < $middle) != $side} {
            incr i $direction
            continue
          }
          set bin [lindex $members $i]
          set x0 [lindex $bin_x0 $bin]
          set x1 [lindex $bin_x1 $bin]
          set nx [expr {min(max($x, $x0), $x1 - $width)}]
          set distance [expr {abs($nx - $x) + $dy}]
          if {$nx >= $x0 && ($limit eq "" || $x1 <= $limit) && [lindex $bin_room $bin] >= $width
              && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $nx $row $bin]
          }
          incr i $direction
        }
      }
    }
  }
  return $best
}

proc settle_cells {row_fill hub_pattern} {
  set block [ord::get_db_block]
  set bin_width [ord::microns_to_dbu 5.0]

  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "slc_slice"} {
      lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set channel [expr {[lindex $slices 1 0] - [lindex $slices 0 1]}]
  set hub_east [expr {[lindex $slices 0 0] - $channel}]

  # Region spans of each row.
  set spans_of [dict create]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      dict lappend spans_of [$box yMin] [list [$box xMin] [$box xMax] [$region getName]]
    }
  }

  # Bins: the free parts of each row, and the region parts under the region's
  # name ("*" collects every bin).
  set bin_x0 {}
  set bin_x1 {}
  set bin_kind {}
  set bin_room {}
  set bins_of [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set parts {}
    set cursor [$box xMin]
    set spans {}
    if {[dict exists $spans_of $y]} {
      set spans [lsort -integer -index 0 [dict get $spans_of $y]]
    }
    foreach span $spans {
      lassign $span x0 x1 name
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
        continue
      }
      if {$x0 > $cursor} {
        lappend parts [list $cursor $x0 ""]
      }
      lappend parts [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}] $name]
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < [$box xMax]} {
      lappend parts [list $cursor [$box xMax] ""]
    }
    foreach part $parts {
      lassign $part x0 x1 kind
      set x0 [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
      set x1 [expr {$origin + (($x1 - $origin) / $site) * $site}]
      for {set x $x0} {$x < $x1} {incr x $bin_width} {
        set end [expr {min($x + $bin_width, $x1)}]
        set bin [llength $bin_x0]
        dict lappend bins_of [list $kind $y] [list $x $bin]
        dict lappend bins_of [list * $y] [list $x $bin]
        lappend bin_x0 $x
        lappend bin_x1 $end
        lappend bin_kind $kind
        lappend bin_room [expr {int($row_fill * ($end - $x))}]
      }
    }
  }

  # Bins of one kind by row, sorted by x.
  set index [dict create]
  dict for {key pairs} $bins_of {
    lassign $key kind y
    set starts {}
    set members {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lappend starts [lindex $pair 0]
      lappend members [lindex $pair 1]
    }
    dict set index $kind $y [list $starts $members]
  }

  # The bins of one kind in columns of 20 um, sorted by row, for the search.
  set column [ord::microns_to_dbu 20.0]
  set column_pairs [dict create]
  dict for {key pairs} $bins_of {
    lassign $key kind y
    if {$kind eq "*"} {
      continue
    }
    foreach pair $pairs {
      lassign $pair x bin
      dict lappend column_pairs [list $kind [expr {$x / $column}]] [list $y $bin]
    }
  }
  set columns [dict create]
  dict for {key pairs} $column_pairs {
    set ys {}
    set members {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lappend ys [lindex $pair 0]
      lappend members [lindex $pair 1]
    }
    dict set columns $key [list $ys $members]
  }
  set column_count [expr {[[$block getCoreArea] xMax] / $column + 1}]

  # Width already taken in every bin, and the cells that must move: members
  # outside their region, free cells off every row and hub cells east of the
  # hub. A cell is judged at the row nearest to it, since global placement
  # puts cells between rows. A free cell on a region's row stays, and joins
  # the region later.
  set first_row [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
  set row_base [$first_row yMin]
  set moving {}
  set reasons [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set bbox [$inst getBBox]
    set x [$bbox xMin]
    set y [expr {$row_base + round(double([$bbox yMin] - $row_base) / $row_height) * $row_height}]
    set bin [bin_at $index * $y $x]
    # A cell that hangs over the end of its row is off the rows too.
    if {$bin >= 0 && [bin_at $index * $y [expr {$x + [$master getWidth] - 1}]] < 0} {
      set bin -1
    }
    if {$bin >= 0} {
      lset bin_room $bin [expr {[lindex $bin_room $bin] - [$master getWidth]}]
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set group [$inst getGroup]
    set kind ""
    if {$group ne "NULL"} {
      set kind [$group getName]
    }
    set limit ""
    if {$kind eq "" && [regexp $hub_pattern [$inst getName]] && ![is_repair_buffer $inst]} {
      set limit $hub_east
    }
    if {$bin < 0} {
      lappend moving [list $inst $kind $limit 1]
      dict incr reasons "off the rows"
    } elseif {$kind ne "" && [lindex $bin_kind $bin] ne $kind} {
      lappend moving [list $inst $kind $limit 0]
      dict incr reasons "outside their region"
    } elseif {$limit ne "" && $x >= $limit} {
      lappend moving [list $inst $kind $limit 0]
      dict incr reasons "east of the hub"
    }
  }

  # CHAINS OVER THE SLICES
  # A cell off the rows whose driver moves too is settled after its driver,
  # in the band that its driver went to. Taking the nearest band for each
  # repeater alone sent lane 2's forward bus across the strip three times
  # between the bands, about 370 um of extra wire (top placement 7).
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set is_moving [dict create]
  foreach entry $moving {
    dict set is_moving [lindex $entry 0] 1
  }
  set queue {}
  set followers [dict create]
  set head_source [dict create]
  foreach entry $moving {
    lassign $entry inst kind limit off_rows
    set driver ""
    set driver_pin ""
    if {$off_rows} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal]} {
            set driver [$source getInst]
            set driver_pin $source
          }
        }
        break
      }
    }
    if {$driver ne "" && $driver ne $inst && [dict exists $is_moving $driver]} {
      dict lappend followers $driver $entry
    } else {
      lappend queue $entry
      if {$off_rows} {
        dict set head_source $inst $driver_pin
      }
    }
  }
  set settled_row [dict create]
  set followed 0

  # BAND OF EACH CHAIN
  # A chain is a cell off the rows whose driver stays, with every cell that
  # it drives in turn. The nearest band sent nearly every chain north, since
  # the slice pins are in the upper part of the west edge, and the north band
  # took 10,984 repeaters against 1,384 (top placement 11). So the chains of
  # one unit are ranked by the height of their driver pin, and the lowest take
  # the south band until it holds half of the unit's cells. A chain whose
  # driver already stands in a band over a slice stays in that band.
  set band_of [dict create]
  set unit_chains [dict create]
  dict for {inst driver_pin} $head_source {
    set bbox [$inst getBBox]
    set source_x [$bbox xMin]
    set source_y [$bbox yMin]
    set over_slice 0
    if {$driver_pin ne ""} {
      lassign [$driver_pin getAvgXY] found pin_x pin_y
      if {$found} {
        set source_x $pin_x
        set source_y $pin_y
      }
      if {![[[$driver_pin getInst] getMaster] isBlock]} {
        foreach span $slices {
          if {$source_x > [lindex $span 0] && $source_x < [lindex $span 1]} {
            set over_slice 1
          }
        }
      }
    }
    if {$over_slice} {
      dict set band_of $inst [expr {$source_y < $middle}]
      continue
    }
    set size 0
    set pending [list $inst]
    while {[llength $pending]} {
      set member [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      incr size
      if {[dict exists $followers $member]} {
        foreach entry [dict get $followers $member] {
          lappend pending [lindex $entry 0]
        }
      }
    }
    set name [$inst getName]
    set unit [string range $name 0 [expr {[string last / $name] - 1}]]
    dict lappend unit_chains $unit [list $source_y $size $inst]
  }
  set band_cells {0 0}
  set chain_count 0
  dict for {unit chains} $unit_chains {
    set total 0
    foreach chain $chains {
      incr total [lindex $chain 1]
    }
    set south 0
    foreach chain [lsort -integer -index 0 $chains] {
      lassign $chain source_y size inst
      set side [expr {2 * $south + $size < $total}]
      if {$side} {
        incr south $size
      }
      dict set band_of $inst $side
      lset band_cells $side [expr {[lindex $band_cells $side] + $size}]
      incr chain_count
    }
  }
  puts [format "settle: %d chains from the hub, channels or slices, %d cells to the south band and %d to the north band, %d chains continue a band" \
    $chain_count [lindex $band_cells 1] [lindex $band_cells 0] [expr {[dict size $band_of] - $chain_count}]]

  set moved 0
  set stranded 0
  set travel 0.0
  set farthest 0
  set done [dict create]
  set next 0
  while {1} {
    if {$next >= [llength $queue]} {
      # Followers of a loop of moving cells have no settled driver, so they
      # are taken without a side.
      set rest {}
      dict for {driver entries} $followers {
        foreach entry $entries {
          if {![dict exists $done [lindex $entry 0]]} {
            lappend rest $entry
          }
        }
      }
      set followers [dict create]
      if {![llength $rest]} {
        break
      }
      set queue [concat $queue $rest]
      continue
    }
    set entry [lindex $queue $next]
    incr next
    lassign $entry inst kind limit off_rows
    if {[dict exists $done $inst]} {
      continue
    }
    dict set done $inst 1
    set side ""
    if {$off_rows} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal] && [dict exists $settled_row [$source getInst]]} {
            set side [expr {[dict get $settled_row [$source getInst]] < $middle}]
          }
        }
        break
      }
    }
    set from_driver [expr {$side ne ""}]
    if {$side eq "" && [dict exists $band_of $inst]} {
      set side [dict get $band_of $inst]
    }
    set bbox [$inst getBBox]
    set x [$bbox xMin]
    set y [$bbox yMin]
    set width [expr {[$bbox xMax] - $x}]
    set home [expr {$x / $column}]
    set best [settle_search $side]
    if {$best eq "" && $side ne ""} {
      set best [settle_search ""]
    } elseif {$from_driver} {
      incr followed
    }
    if {$best eq ""} {
      incr stranded
      continue
    }
    lassign $best distance nx row bin
    lset bin_room $bin [expr {[lindex $bin_room $bin] - $width}]
    $inst setLocation $nx $row
    $inst setPlacementStatus PLACED
    dict set settled_row $inst $row
    if {[dict exists $followers $inst]} {
      set queue [concat $queue [dict get $followers $inst]]
    }
    set travel [expr {$travel + $distance}]
    set farthest [expr {max($farthest, $distance)}]
    incr moved
  }
  set counts [join [lmap {reason count} $reasons {format "%d %s" $count $reason}] ", "]
  puts [format "settle: %d of %d cells moved onto rows (%s), %d in their driver's band, %.1f um on average, %.1f um at most, %d without room" \
    $moved [llength $moving] $counts $followed [expr {$moved ? [ord::dbu_to_microns [expr {round($travel / $moved)}]] : 0.0}] \
    [ord::dbu_to_microns $farthest] $stranded]
  if {$stranded} {
    error "settle: $stranded cells found no row with room"
  }
}

proc check_region_fill {limit} {
  set block [ord::get_db_block]
  set over {}
  set region_rows_area 0.0
  set region_cell_area 0.0
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    set rows 0.0
    foreach box [$region getBoundaries] {
      set rows [expr {$rows + double([$box getDX]) * double([$box getDY])}]
    }
    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * double([$master getHeight])}]
    }
    set fill [expr {$area / $rows}]
    puts [format "region fill: %s, %d cells, %.1f um2 of %.1f um2 rows (%.0f%%)" \
      [$region getName] [llength [$group getInsts]] [expr {$area / 1e6}] [expr {$rows / 1e6}] [expr {100.0 * $fill}]]
    if {$fill > $limit} {
      lappend over [$region getName]
    }
    set region_rows_area [expr {$region_rows_area + $rows}]
    set region_cell_area [expr {$region_cell_area + $area}]
  }

  # The rows outside every region take the remaining cells.
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * double([$box dy])}]
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      set area [expr {$area + double([$master getWidth]) * double([$master getHeight])}]
    }
  }
  set free_fill [expr {($area - $region_cell_area) / ($rows - $region_rows_area)}]
  puts [format "region fill: outside the regions %.1f um2 of %.1f um2 rows (%.0f%%)" \
    [expr {($area - $region_cell_area) / 1e6}] [expr {($rows - $region_rows_area) / 1e6}] [expr {100.0 * $free_fill}]]
  if {$free_fill > $limit} {
    lappend over "outside the regions"
  }
  if {[llength $over]} {
    error "region fill: above [expr {round(100 * $limit)}]% in [join $over {, }]"
  }
}

# LEGALIZATION AFTER PLACEMENT
# Cells over a slice have no row, so every legalization first settles them
# in the bands and lets the regions take in the cells on their rows.
proc legalize_top {} {
  join_unit_groups
  settle_cells 0.9 $::hub_pattern
  adopt_cells_into_regions
  detailed_placement
}
