source flow/scripts/common.tcl
set block_dir $::env(SLICE_VIEW_DIR)

open_stage

# TAPS
# The same taps as the slice, with the slice views taken from the run's own
# build folder.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

global_connect

# GRID CONNECTIVITY
check_power_grid -net VDD
check_power_grid -net VSS

write_stage
