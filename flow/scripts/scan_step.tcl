source flow/scripts/common.tcl

open_stage

# SCAN
# SCAN_STEP is swap (plain flops to scan flops, before placement) or stitch
# (chains by location, after global placement). Each step's own script acts on
# the open block.
set ::scan_level $level
if {[info exists ::env(SCAN_EXCLUDE_FILE)]} {
  set ::scan_exclude_file $::env(SCAN_EXCLUDE_FILE)
}

set scan_script flow/scripts/scan_$::env(SCAN_STEP).tcl
if {![file exists $scan_script]} {
  error "scan_step: $scan_script does not exist"
}
source $scan_script

global_connect

write_stage
