source flow/scripts/common.tcl
source flow/$level/backend.tcl

open_backend_stage 1
set stage [file rootname $::env(OUTPUT)]

# CAPACITY
# M2 and M3 carry the cells' pin access, so the router keeps more of them
# free than of M4 and M5, where the long buses run. M5 has no pin to reach
# and its straps are blockages of their own, so it keeps only 5%. The
# overflow left at the mouths of the data channels, where about 270 signals a
# pair turn north into the strip, was vertical (M3 and M5) with 10% of M5
# and 35% of M3 kept, at 37% and 20% overall use (slice route 5, run 16).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.05

# ROUTE
# A route that overflows stops the stage. Its database is kept beside the
# stage, with the congestion report, for inspection.
if {[catch {global_route -congestion_iterations 50 -verbose -congestion_report_file $stage.congestion.rpt} message]} {
  write_db $stage.congested.odb
  error "global_route: $message"
}

estimate_parasitics -global_routing
report_backend_summary global_route

# REPAIR
# The repairs run outside the router's incremental mode, and each is followed
# by a legalization inside it, which routes the nets that it touched. With
# the repairs themselves inside one incremental session, setup repair stopped
# with GRT-0228 (an edge usage of 65535) in slice route 5.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage.congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 15} message]} {
  puts "global_route: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage.congestion_incremental.rpt
global_connect

# ANTENNAS
# The kit's technology file has no antenna rules, so this only records that
# nothing is found.
check_antennas

estimate_parasitics -global_routing
report_backend_summary global_route_repaired

write_guides $stage.guide
write_stage
