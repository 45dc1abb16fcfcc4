# The scan steps write their reports beside the top's databases and read the
# slice's chains from the same build folder.
set ::scan_report_dir $::env(SCAN_REPORT_DIR)
set ::scan_slice_chains $::env(SCAN_SLICE_CHAINS)

source flow/scripts/scan_step.tcl
