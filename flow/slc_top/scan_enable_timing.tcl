source flow/scripts/common.tcl
source flow/slc_slice/backend.tcl
set block_dir $::env(SLICE_VIEW_DIR)

# LIBRARIES
# Capture mode with propagated clocks at both corners, on placement
# parasitics of the tree database or a later one.
set ::clock_tree_built 1
read_db $::env(INPUT)
read_backend_libraries
foreach corner $backend_corners {
  read_liberty -corner $corner $block_dir/slc_slice_$corner.lib
}
read_constraints
estimate_parasitics -placement

# SCAN ENABLE PATHS
# From the capture flop on clk_slot4 through the scan enable tree to every
# slot's scan enable pins, the worst path into each slot clock.
set capture_flop [get_cells -hierarchical *scan_en_captured*]
if {[llength $capture_flop] != 1} {
  error "scan enable timing: expected one scan_en capture flop, found [llength $capture_flop]"
}
set report $::env(REPORT)
file mkdir [file dirname $report]
report_checks -from $capture_flop -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $report
report_checks -from $capture_flop -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -from $capture_flop -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -from $capture_flop -path_delay min -format full_clock_expanded -digits 1 >> $report

foreach corner $backend_corners {
  foreach delay {max min} {
    set path [find_timing_paths -from $capture_flop -path_delay $delay -corner $corner]
    if {[llength $path] == 0} {
      error "scan enable timing: no $delay path from the capture flop at $corner"
    }
    puts [format "scan enable %s %s: slack %s ps at %s" $corner $delay \
      [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] endpoint]]]
  }
}
