source flow/scripts/common.tcl
source flow/slc_slice/backend.tcl
source flow/slc_top/region_fill.tcl
source flow/slc_top/unit_groups.tcl
source flow/slc_top/clock_trunk.tcl
set block_dir $::env(SLICE_VIEW_DIR)

# LIBRARIES
# Both corners on the balanced tree, with propagated clocks.
set ::clock_tree_built 1
read_db $::env(INPUT)
read_backend_libraries
foreach corner $backend_corners {
  read_liberty -corner $corner $block_dir/slc_slice_$corner.lib
}
read_constraints
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set block [ord::get_db_block]
estimate_parasitics -placement

# CLOCK CELLS
# Setup repair swapped 24 cells on the hub's clock path to SLVT in top clock
# tree 3 (run 3), which made the hub's registers 106 ps earlier and left
# every slice 108 to 163 ps late against its target. Every buffer and
# inverter that drives a clock net is therefore kept as the tree stage left
# it. Clock gates and muxes stay free, because repair stops with RSZ-3006
# when it must buffer a data net into an untouchable cell (run 4).
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "cts repair: $clock_cells clock buffers held"

proc cell_count_and_area {} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $count $area]
}

# SETUP REPAIR
# Setup at SS. About 3,000 endpoints fail after the tree, and the worst of
# them are clock gate enables whose deficit comes from the tree, which
# resizing cannot recover. Repair stayed on one such enable for about 200
# iterations (top clock tree 3, run 2), and each iteration costs 1 to 3 s of
# incremental timing, half of it in the buffer removal move's slew estimate.
# Each endpoint therefore gets at most 10 passes, buffer removal is left
# out, and the repair stops after TOP_SETUP_ITERATIONS iterations.
set setup_iterations $::env(TOP_SETUP_ITERATIONS)
set start [clock seconds]
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal \
  -max_iterations $setup_iterations -verbose
puts [format "cts repair: setup repair took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
report_backend_summary "cts setup"

# HOLD REPAIR
# Hold at both corners with the slice's 15 ps margin, since flat timing
# reads hold 4 to 6 ps worse than a level alone. The top's limit is 8% of
# its cell area against the slice's 10%, so the repair's count cap is the
# slice's 15% scaled to 12%. A repair that reaches it is reported.
lassign [cell_count_and_area] cells_before area_before
set start [clock seconds]
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 12 -verbose} message]} {
  puts "cts repair: hold repair stopped: $message"
}
lassign [cell_count_and_area] cells_after area_after
puts [format "cts repair: hold repair took %.1f min, %d cells and %.1f um2 added (%.1f%% of the cell area)" \
  [expr {([clock seconds] - $start) / 60.0}] [expr {$cells_after - $cells_before}] \
  [expr {$area_after - $area_before}] [expr {100.0 * ($area_after - $area_before) / $area_after}]]

legalize_top
estimate_parasitics -placement
report_backend_summary "cts settled"

# SECOND ROUND
# Settling moves the repairs' cells that stood over a slice into a band, as
# in the detailed placement stage. In top clock tree 4 that took the repaired
# tree from -57.4 ns of setup TNS to -902.0 ns, with single gates left
# driving the long wires of moved loads (531 ps through one AO32x1). Setup
# and hold are repaired again on the settled positions, and that round's
# cells are settled in turn.
set start [clock seconds]
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal \
  -max_iterations $setup_iterations
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 12} message]} {
  puts "cts repair: second hold repair stopped: $message"
}
puts [format "cts repair: second round took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
legalize_top
check_placement -verbose

# SUPPLY OF THE HELD CELLS
# global_connect skips every cell marked untouchable (ODB-0383), so the tree's
# buffers, the muxes' delay stages and the other held cells lost their VDD
# and VSS: the sign-off command's grid check found 2,038 supply pins on no
# net in top route 1, all of them on such cells. They are released for the
# connection and held again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "cts repair: [llength $held] held cells connected to the supply"
estimate_parasitics -placement

# TIMING REPORTS
# Insertion delay and skew of every clock and the worst setup and hold path
# of each clock group.
set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir
set report $report_dir/cts_timing.txt
report_clock_latency > $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# CLOCK ARRIVALS
lassign [strip_channels] channel_centres channel_width
set median [report_clock_areas cts $channel_centres $channel_width]
lassign [view_clock_tree_path $block_dir/slc_slice_slow.lib max_clock_tree_path] max_rise max_fall
report_slice_pins cts $median [expr {($max_rise + $max_fall) / 2.0}]
report_backend_summary cts

write_stage
