# LANE REGIONS
# Each lane's forward crossing registers (request, configuration, credits
# and completions) and its stage of the writeback chain are held in the
# channel west of its slice and in the first stretch of the bands beside
# that slice. Their fan-in is in the hub, so wire length alone would pull
# them west and leave the whole hop between the register and its slice pin.
# The regions move that hop to the hub-to-channel path, which has a cycle of
# its own. The return registers of every lane are held beside the hub
# instead, because the response routing and the buffer's slot state behind
# them take most of a cycle there. The regions are inclusive, so repeaters and
# lockup latches may share them, but global placement keeps other cells out.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_reach [ord::microns_to_dbu 30.0]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_slice"} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
set channel_width [expr {[lindex $slices 1 0] - [[[lindex $slices 0 1] getBBox] xMax]}]

# Lane k is the slice at position k from the west, which the floorplan
# placed in instance order.
set lane_boxes {}
set previous_east ""
foreach entry $slices {
  set box [[lindex $entry 1] getBBox]
  if {$previous_east eq ""} {
    set channel [expr {[$box xMin] - $channel_width}]
  } else {
    set channel $previous_east
  }
  lappend lane_boxes [list $channel [$box xMin] [$box yMin] [$box yMax]]
  set previous_east [$box xMax]
}

# A slice of lane k is named u_slice<k> in the RTL, and the writeback
# chain's stage of lane k is found from the slice pins that feed it.
proc lane_of_register {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] && [regexp {^u_slice([0-9]+)$} [$source getName] -> lane]} {
        return $lane
      }
      if {$depth > 0 && ![$master isSequential] && ![$master isBlock]} {
        set lane [lane_of_register $source [expr {$depth - 1}]]
        if {$lane ne ""} {
          return $lane
        }
      }
    }
  }
  return ""
}

set groups {}
set lane 0
foreach lane_box $lane_boxes {
  lassign $lane_box channel_west slice_west slice_south slice_north
  set region [odb::dbRegion_create $block "lane$lane"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $channel_west [$core yMin] $slice_west [$core yMax]
  odb::dbBox_create $region $slice_west [$core yMin] [expr {$slice_west + $band_reach}] $slice_south
  odb::dbBox_create $region $slice_west $slice_north [expr {$slice_west + $band_reach}] [$core yMax]
  lappend groups [odb::dbGroup_create $region "lane$lane"]
  incr lane
}

# MEMBERS
# The return registers of every lane join lane 0, in the channel between the
# hub and u_slice0. Left free, a register with one slice pin on its input and
# one hub net on its output lands anywhere along the strip (maint_req of lane
# 3 went to its own channel, 1 mm from the switch that reads it).
set members [lrepeat [llength $groups] 0]
set returns 0
set unplaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set lane ""
  if {[regexp {^g_lane\\?\[[0-9]+\\?\]\.u_channel\.(response|maint_req|walk_busy|init_done|errors|u_response_gate)} $name]} {
    [lindex $groups 0] addInst $inst
    incr returns
    continue
  }
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_channel\.(sreq_|cfg_|swbc_|maint_slot|u_request_gate|u_config_gate)} $name -> lane]} {
  } elseif {[regexp {^u_wb_chain/g_stage\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
  } elseif {[string match u_wb_chain/* $name] && [[$inst getMaster] isSequential]} {
    set lane [lane_of_register $inst 3]
    if {$lane eq ""} {
      lappend unplaced $name
    }
  }
  if {$lane eq ""} {
    continue
  }
  [lindex $groups $lane] addInst $inst
  lset members $lane [expr {[lindex $members $lane] + 1}]
}

set lane 0
foreach count $members lane_box $lane_boxes {
  if {$count == 0} {
    error "regions: lane $lane has no registers"
  }
  puts [format "regions: lane %d, %d instances, channel from x = %.2f um" $lane $count [ord::dbu_to_microns [lindex $lane_box 0]]]
  incr lane
}
puts "regions: $returns return registers in lane 0"
if {[llength $unplaced]} {
  puts "regions: [llength $unplaced] writeback chain registers have no slice in their fan-in and stay free"
}
