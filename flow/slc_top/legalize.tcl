source flow/scripts/common.tcl
set block_dir $::env(SLICE_VIEW_DIR)

open_stage

# CELLS ONTO ROWS
# Scan stitching adds lockup latches after global placement, so every cell is
# settled on a row, and the regions take in the cells on their rows before
# the fill check.
source flow/slc_top/region_fill.tcl
settle_cells 0.9 $hub_pattern
adopt_cells_into_regions
check_region_fill 0.70

# LEGALIZE
# Every cell stands on a row of its own kind, in a 5 um bin below 90% fill,
# so the legalizer keeps its default reach.
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_stage
