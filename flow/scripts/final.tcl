source flow/scripts/common.tcl
source flow/$level/backend.tcl

open_backend_stage 1
set stage [file rootname $::env(OUTPUT)]

# FILL
# The rows were filled before detailed routing. This only fills what an ECO
# left open, and checks the result.
fill_rows
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_def $stage.def
write_stage

extract_routed_parasitics $stage.spef
report_backend_summary final
