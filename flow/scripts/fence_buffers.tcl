# FENCED BUFFERS
# Repair buffers join no placement group. A buffer or inverter whose loads
# all belong to one group joins that group too, and is moved onto the
# nearest point of its region, so that legalization keeps it there. Left
# free, such buffers stood at the foot of the macro channels, and the nets
# through them crossed macros where no horizontal track is free.
proc fence_repair_buffers {} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
        continue
      }
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set group ""
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_group [[$load getInst] getGroup]
        if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
          set group ""
          break
        }
        set group $load_group
      }
      if {$group eq "" || [$group getRegion] eq "NULL"} {
        continue
      }
      $group addInst $inst
      move_into_region $inst [$group getRegion]
      incr joined
      set changed 1
    }
  }
  puts "fence_repair_buffers: $joined buffers joined the group of their loads"
}

proc move_into_region {inst region} {
  lassign [$inst getLocation] x y
  set best ""
  foreach box [$region getBoundaries] {
    set new_x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
    set new_y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $new_x $new_y]
    }
  }
  if {$best ne ""} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
  }
}
