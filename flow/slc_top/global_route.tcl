source flow/scripts/common.tcl
source flow/slc_slice/backend.tcl
source flow/slc_top/clock_trunk.tcl
source flow/slc_top/region_fill.tcl
source flow/slc_top/unit_groups.tcl
set block_dir $::env(SLICE_VIEW_DIR)

# LIBRARIES
# Both corners and propagated clocks, as in the tree stage. A route of the
# placed top before the tree keeps its clocks ideal (CLOCK_TREE_BUILT=0).
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_db $::env(INPUT)
read_backend_libraries
foreach corner $backend_corners {
  read_liberty -corner $corner $block_dir/slc_slice_$corner.lib
}
read_constraints
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set block [ord::get_db_block]

# LAYER ADJUSTMENT
# The hub is dense, so the lower layers keep the usual half. M6 and M7 carry
# the crossing buses over the slices, where they meet no pin and no cell. A
# gcell of 0.57 um holds 8 or 9 tracks of either, so an adjustment of 0.15
# leaves 6 or 7 of them and one of 0.10 leaves 7 or 8. On top placement 21,
# whose placed route overflowed by about 14 tracks a column over u_slice0,
# 0.10 took the overflow from 17,058 to 7,489 (M6 from 6,924 to 2,286, M7
# from 3,663 to 1,825). The plan allows at most 0.15 on M6.
set_global_routing_layer_adjustment M2-M5 0.5
set_global_routing_layer_adjustment M6-M7 0.10

# UNBUFFERED HIGH-FANOUT NETS
# Before the tree stage the scan enable (about 17,900 pins) and the hub
# clock have no buffers, and the router's edge counter overflowed on the
# scan enable (GRT-0228, usage 65535). Nets of more than 1,000 pins are
# therefore left out of the route and listed. The tree stage leaves none.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] > 1000} {
    puts "global_route: [$net getName] with [llength [$net getITerms]] pins is left out of the route"
  }
}

# GLOBAL ROUTE
# Overflow is allowed, and the router stops after five extra rounds, because
# this route is read for where the overflow lies. Each round took about two
# minutes on this strip.
set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir
global_route -verbose -allow_congestion -congestion_iterations 5 -skip_large_fanout_nets 1000 \
  -congestion_report_file $report_dir/congestion_top.rpt

source flow/slc_top/overflow_map.tcl

# REPAIR ON THE ROUTE
# After the tree, slews, loads and setup are repaired once more on the
# route's parasitics, as in the slice's global route stage, and each repair
# is legalized inside the router's incremental mode, which routes the nets
# that it touched. Top route 1 had no such step: sign-off found 1,125 pins
# over the 0.32 ns slew limit at SS (up to 0.573 ns) and 4 drivers over
# their load limit in its routed database. The margins are the slice's.
# Setup repair is bounded as in the tree repair stage (10 passes an
# endpoint, no buffer removal) and stops after 300 iterations. Hold is not
# repaired here: the tree repair stage's hold repair already reached its
# buffer cap, and the top's hold buffers stand at the 8% limit of its cell
# area. The overflow map above is the first route's; the repaired route's
# congestion is in congestion_top_timing.rpt.
if {$::clock_tree_built} {
  estimate_parasitics -global_routing
  report_backend_summary "global_route before repair"
  repair_design -slew_margin 20 -cap_margin 10
  global_route -start_incremental
  legalize_top
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_top_design.rpt
  estimate_parasitics -global_routing
  set start [clock seconds]
  repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal -max_iterations 300
  puts [format "global_route: setup repair took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
  global_route -start_incremental
  legalize_top
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_top_timing.rpt
  global_connect
  check_placement -verbose
}

# TIMING ON ROUTED LAYERS
# Insertion delay and skew of every clock, and the worst setup and hold path
# of each clock group, on the routes' parasitics at both corners.
estimate_parasitics -global_routing
set report $report_dir/global_route_timing.txt
report_clock_latency > $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_backend_summary global_route

# CLOCK ARRIVALS
# The hub clock by area of the strip, and each slice pin against the
# registers' median less the slice's insertion delay at the slow corner.
if {$::clock_tree_built} {
  lassign [strip_channels] channel_centres channel_width
  set median [report_clock_areas global_route $channel_centres $channel_width]
  lassign [view_clock_tree_path $block_dir/slc_slice_slow.lib max_clock_tree_path] max_rise max_fall
  report_slice_pins global_route $median [expr {($max_rise + $max_fall) / 2.0}]
}

write_guides [file rootname $::env(OUTPUT)].guide
write_stage
