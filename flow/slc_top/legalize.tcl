source flow/scripts/common.tcl
set block_dir $::env(SLICE_VIEW_DIR)

open_stage

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_stage
