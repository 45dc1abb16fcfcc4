source flow/scripts/common.tcl
set block_dir $::env(SLICE_VIEW_DIR)

open_stage

# TIE CELLS
# Synthesis leaves one tie cell for a group of constant inputs. In top clock
# tree 4 a TIELOx1 at x = 885 um drove 54 pins across the hub through 241 fF
# of wire, and its 3.3 ns of slew passed through an AOI22 into the worst
# setup path (-263.0 ps). Each load gets a tie cell of its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# ELECTRICAL REPAIR
# Scan stitching wired the chains after the last electrical repair, and each
# chain's hop back to slice 0 is about 1.1 mm long.
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Clocks are still ideal here, so only setup is repaired. Hold waits for the tree.
repair_timing -setup -repair_tns 100

# New buffers over a slice move to the rows, and those in a region's rows
# join the region, before they are legalized.
source flow/slc_top/region_fill.tcl
source flow/slc_top/unit_groups.tcl
join_unit_groups
settle_cells 0.9 $hub_pattern
adopt_cells_into_regions
detailed_placement

# SECOND ROUND
# Settling moves the buffers that repair left over a slice by about 50 um,
# and in top placement 12 that took the repaired -40.3 ps to -72.8 ps, the
# worst paths being hops from the hub to a band repeater that settling had
# moved 170 um away. A second repair on the settled positions mends those
# hops, and its own new buffers are settled in turn.
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -repair_tns 100
join_unit_groups
settle_cells 0.9 $hub_pattern
adopt_cells_into_regions
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage
