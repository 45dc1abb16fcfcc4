source flow/scripts/common.tcl
set block_dir $::env(SLICE_VIEW_DIR)

open_stage

# SETUP REPAIR
# Clocks are still ideal here, so only setup is repaired. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage
