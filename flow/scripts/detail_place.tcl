source flow/scripts/common.tcl

source flow/scripts/fence_buffers.tcl

open_stage

# LEGALIZE
fence_repair_buffers
detailed_placement
optimize_mirroring

# SETUP REPAIR
# Clocks are still ideal here, so only setup is repaired. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
fence_repair_buffers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_stage
