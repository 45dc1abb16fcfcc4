source flow/scripts/common.tcl

open_stage

# SCAN
# SCAN_STEP is swap (plain flops to scan flops, before placement) or stitch
# (chains by location, after global placement). Each step's own script acts on
# the open block.
set ::scan_level $level
# The chain reports go beside this stage's database, so that two build
# folders never share them.
if {![info exists ::scan_report_dir]} {
  set ::scan_report_dir [file dirname $::env(OUTPUT)]
}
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
