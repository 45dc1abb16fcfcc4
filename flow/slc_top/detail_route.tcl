source flow/scripts/common.tcl
source flow/slc_slice/backend.tcl
source flow/slc_top/open_backend.tcl
set block_dir $::env(SLICE_VIEW_DIR)

open_top_backend_stage
set stage [file rootname $::env(OUTPUT)]
read_guides [file rootname $::env(INPUT)].guide
fill_rows

# ROUTE
# Signals on M2 to M7, as the global route left them in its guides; M8 and
# M9 belong to the supply. The router stops after TOP_DRT_ITERATIONS
# rounds. Markers that remain are counted and kept in the report beside the
# database, which is written either way, so that the final stages and
# sign-off can read a routed top; a count above zero is a miss of the stage.
detailed_route -output_drc $stage.drc.rpt -droute_end_iter $::env(TOP_DRT_ITERATIONS) -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "detail_route: $markers markers"

# The database is written before extraction, which drops the router's
# patches.
write_stage

set_upper_layer_rc
extract_routed_parasitics $stage.spef
report_backend_summary detail_route
if {$markers > 0} {
  puts "detail_route: MISS, $markers markers remain, see $stage.drc.rpt"
}
