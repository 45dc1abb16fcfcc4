source flow/scripts/common.tcl
set block_dir $::env(SLICE_VIEW_DIR)

open_stage
estimate_parasitics -placement

# SLOW CORNER TIMING
# SS, 0.63 V, 100 C with the constraints' 5% derates, ideal clocks and
# parasitics estimated from placement.
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# FAILING ENDPOINTS
# One line an endpoint, for sorting by unit and lane.
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -format end > [file rootname $report]_failing.txt

# WORST PATH OF EACH LANE
# Into the lane's slice, and into and out of the lane's channel registers.
set block [ord::get_db_block]
set lane_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_channel} [$inst getName] -> lane] && [[$inst getMaster] isSequential]} {
    dict lappend lane_cells $lane [sta::find_instance [string map {\\ ""} [$inst getName]]]
  }
}
set file [open $report a]
puts $file "\nWORST PATH OF EACH LANE"
close $file
foreach lane [lsort [dict keys $lane_cells]] {
  # The database names carry escaped brackets, so the timer's instances are
  # looked up by their plain names.
  set registers [dict get $lane_cells $lane]
  set slice_pins [get_pins -of_objects [get_cells u_slice$lane] -filter "direction == input"]
  set file [open $report a]
  puts $file "\n=== lane $lane: into u_slice$lane"
  close $file
  report_checks -path_delay max -to $slice_pins -digits 1 >> $report
  set file [open $report a]
  puts $file "\n=== lane $lane: into the channel registers"
  close $file
  report_checks -path_delay max -to $registers -digits 1 >> $report
  set file [open $report a]
  puts $file "\n=== lane $lane: out of the channel registers"
  close $file
  report_checks -path_delay max -from $registers -digits 1 >> $report
}

# CELL MIX
utl::teeStringBegin
report_design_area
set area_line [string trim [utl::teeStringEnd]]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set summary [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
set file [open $report a]
puts $file $area_line
puts $file $summary
close $file
puts $summary
