source flow/scripts/common.tcl
source flow/slc_slice/backend.tcl
source flow/slc_top/region_fill.tcl
source flow/slc_top/unit_groups.tcl
set block_dir $::env(SLICE_VIEW_DIR)

# CAPTURE CONSTRAINTS AT ONE CORNER
# In func the AHB side runs on clk_fabric and the hub on clk_cache, so the
# func constraints time no hold between them, and the chain hops between the
# two sides go unchecked there. The capture constraints put both sides on the
# slot clocks and leave the scan enable free, so their hold checks hold every
# shift hop as well as the functional paths between the sides. The slot clocks
# are generated behind the ring, and with both corners loaded the fast corner
# would take the slow corner's latency up to the ring, so each corner has a
# session of its own.
set ::clock_tree_built 1
open_stage
estimate_parasitics -placement
set block [ord::get_db_block]

proc hold_buffer_area {} {
  set count 0
  set area 0.0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set total [expr {$total + $cell_area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr count
      set area [expr {$area + $cell_area}]
    }
  }
  return [list $count $area $total]
}

puts "test hold: $::env(SIGNOFF_MODE) at $corner"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# HOLD REPAIR
# The slice's margin of 15 ps, as after the tree. The cap keeps these
# buffers inside the top's limit of 8% of its cell area together with the
# functional repair's.
lassign [hold_buffer_area] count_before area_before
set start [clock seconds]
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent $::env(TOP_TEST_HOLD_PERCENT) -verbose} message]} {
  puts "test hold: hold repair stopped: $message"
}
lassign [hold_buffer_area] count_after area_after total
puts [format "test hold: repair took %.1f min, %d hold buffers added (%.1f um2), %d in all, %.2f%% of the cell area" \
  [expr {([clock seconds] - $start) / 60.0}] [expr {$count_after - $count_before}] \
  [expr {$area_after - $area_before}] $count_after [expr {100.0 * $area_after / $total}]]

legalize_top
global_connect
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1

write_stage
