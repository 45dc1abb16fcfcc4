source flow/scripts/common.tcl

open_stage

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
# In the slice, a first pass without pins, then the pins again on their edge
# next to the cells that use them. At the top that first pass diverged
# (GPL-0999) and the next one hung in its initial placement, so the top keeps
# the pins that the floorplan placed in their regions.
set density $place_density($level)
if {$level eq "slc_slice"} {
  global_placement -skip_io -density $density
  source flow/$level/pins.tcl
  place_pins -hor_layers $pin_layers_hor($level) -ver_layers $pin_layers_ver($level) -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}

# LANE REGIONS
if {$level eq "slc_top"} {
  source flow/slc_top/regions.tcl
}

# At the top, timing-driven placement aborts inside OpenSTA's required-time
# search during rebuffering (Signal 6 in RequiredCmp::requiredsSave), so the
# top is placed for wire length and congestion and repaired afterwards.
if {$level eq "slc_slice"} {
  global_placement -timing_driven -routability_driven -density $density
} else {
  global_placement -routability_driven -density $density
}

if {$level eq "slc_slice"} {
  source flow/slc_slice/way_selects.tcl
  place_way_selects
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# New buffers join the supplies.
global_connect

report_design_area
report_worst_slack -max

write_stage
