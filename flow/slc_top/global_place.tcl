source flow/scripts/common.tcl
set block_dir $::env(SLICE_VIEW_DIR)

open_stage

# PORT BUFFERS
buffer_ports

# LANE REGIONS
# Only the channel registers have regions. The hub's cells are free.
source flow/slc_top/regions.tcl

# GLOBAL PLACEMENT
# The pins stay where the floorplan put them, because a first pass without
# them diverged here (GPL-0999). Timing-driven placement aborted in its
# rebuffering once (top placement 1), so it runs only with TOP_GPL_TIMING=1,
# and then keeps none of its virtual resizing, which got it past its first
# timing pass.
# The hub's own cells fill about 40% of it, and at the common target of 0.6
# the placer packed them against the hub's east end, next to the register
# files and the exit, while the west half stayed sparse (top placement 14).
# A lower target spreads them westward.
set density 0.45
if {$::env(TOP_GPL_TIMING)} {
  global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density $density
} else {
  global_placement -routability_driven -density $density
}

# CELLS ONTO ROWS
source flow/slc_top/region_fill.tcl
settle_cells 0.9 $hub_pattern

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# New buffers join the supplies, and those that repair put over a slice move
# to the bands.
global_connect
settle_cells 0.9 $hub_pattern

# REGION FILL
# Reported here, and enforced before legalization.
adopt_cells_into_regions
if {[catch {check_region_fill 0.70} message]} {
  puts $message
}

report_design_area
report_worst_slack -max

write_stage
