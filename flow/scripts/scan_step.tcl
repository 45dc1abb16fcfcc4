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
if {[file exists $scan_script]} {
  source $scan_script
} else {
  puts "NOTE: $scan_script is not written yet, so the $::env(SCAN_STEP) step passes the database on unchanged."
}

global_connect

write_stage
