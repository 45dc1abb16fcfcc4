# The scan steps write their reports beside the top's databases and read the
# slice's chains and views from the same build folder.
set ::scan_report_dir $::env(SCAN_REPORT_DIR)
set ::scan_slice_chains $::env(SCAN_SLICE_CHAINS)

source flow/scripts/common.tcl
set block_dir $::env(SLICE_VIEW_DIR)

open_stage

# SCAN
set ::scan_level $level
if {[info exists ::env(SCAN_EXCLUDE_FILE)]} {
  set ::scan_exclude_file $::env(SCAN_EXCLUDE_FILE)
}
source flow/scripts/scan_$::env(SCAN_STEP).tcl

global_connect

write_stage
