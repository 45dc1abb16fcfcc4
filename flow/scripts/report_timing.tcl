source flow/scripts/common.tcl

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

# report_design_area prints through the logger, so its line is caught there.
utl::teeStringBegin
report_design_area
set area_line [string trim [utl::teeStringEnd]]

# CELL MIX
set block [ord::get_db_block]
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
