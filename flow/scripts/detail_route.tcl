source flow/scripts/common.tcl
source flow/$level/backend.tcl

open_backend_stage 1
set stage [file rootname $::env(OUTPUT)]
read_guides [file rootname $::env(INPUT)].guide
fill_rows

# ROUTE
# M1 belongs to the cells and M6 to the straps, so signals stay on M2 to M5,
# as set_routing_layers gives them when the stage opens.
detailed_route -output_drc $stage.drc.rpt -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "detail_route: $markers markers"

# A marker left by the router fails the stage, after the database is kept
# beside it. A marker at a macro pin then gets a recovery round in a session
# of its own (flow/scripts/marker_recovery.tcl), since the router keeps its
# own copy of the design within a session: run again in the same session
# after the netlist changed, it gave the same two markers (slice route 8).
if {$markers > 0} {
  write_db $stage.markers.odb
  error "detail_route: $markers markers remain, see $stage.drc.rpt"
}

# The database is written before extraction, which drops the router's
# patches.
write_stage

extract_routed_parasitics $stage.spef
report_backend_summary detail_route
