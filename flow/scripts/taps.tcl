source flow/scripts/common.tcl

open_stage

# TAPS
# The kit's tap cell also serves as the end cap. At 25 um in each row no cell
# is more than 30 um from a tap along either of its wells.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

global_connect

# GRID CONNECTIVITY
# Every macro and tap must reach the straps. Cells are not placed yet, so
# they are not part of this check.
check_power_grid -net VDD
check_power_grid -net VSS

write_stage
