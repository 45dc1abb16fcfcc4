source flow/scripts/common.tcl

open_stage

# LAYER ADJUSTMENT
# The hub is dense, so the lower layers keep the usual half. M6 and M7 carry
# the crossing buses over the slices, and M6 is held to the plan's 0.15.
set_global_routing_layer_adjustment M2-M5 0.5
set_global_routing_layer_adjustment M6-M7 0.15

# GLOBAL ROUTE
# Overflow is allowed, and the router stops after five extra rounds, because
# this first route is read for where the overflow lies. Each round took about
# two minutes on this strip.
set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir
global_route -verbose -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $report_dir/congestion_top.rpt

# TIMING ON ROUTED LAYERS
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

source flow/slc_top/overflow_map.tcl

write_stage
