source flow/scripts/common.tcl
source flow/$level/backend.tcl

open_backend_stage 1
set stage [file rootname $::env(OUTPUT)]

# FILL AND DECAP
# Every gap in the rows is filled, decap first, widest first. These cells
# have no shape above M1, where no signal is routed, so the routed wires stay
# as they are.
# The placer fills each gap with cells of its neighbours' threshold implant,
# so every flavour gets its own set.
set fill_masters {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_def $stage.def
write_stage

extract_routed_parasitics $stage.spef
report_backend_summary final
