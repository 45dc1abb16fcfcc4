source flow/scripts/common.tcl
source flow/slc_slice/backend.tcl
source flow/slc_top/open_backend.tcl
set block_dir $::env(SLICE_VIEW_DIR)

open_top_backend_stage
set stage [file rootname $::env(OUTPUT)]

# FILL
# The rows were filled before detailed routing; this only checks them.
fill_rows
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_def $stage.def
write_stage

set_upper_layer_rc
extract_routed_parasitics $stage.spef
report_backend_summary final
