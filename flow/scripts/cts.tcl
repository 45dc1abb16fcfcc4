source flow/scripts/common.tcl
source flow/$level/backend.tcl

open_backend_stage 0
set block [ord::get_db_block]

# TREE
# BUFx12 at the root and in the trunk, on M4 and M5. The SRAM clock pins
# stay on the clock net, so the builder puts them on a macro tree balanced
# to the registers' insertion delay. The tree gets no
# non-default rule, because repair after the tree stops with ODB-0445 on
# nets that carry one. Dummy loads are left out, because the builder picks an
# RVT inverter for them that it then cannot find in the database (CTS-0118).
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
detailed_placement
write_db [file rootname $::env(OUTPUT)].tree.odb

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max

report_clock_skew
report_clock_latency -clock clk_cache

# TIMING REPAIR
# Setup first at SS, then hold at both corners with a 15 ps margin, of which
# sign-off in the flat top takes 4 to 6 ps.
repair_timing -setup -repair_tns 100
# Hold buffers are capped at 10% of the cells. A repair that reaches the cap
# stops with RSZ-0060, and what is left is reported rather than ending the
# stage.
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 10} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_backend_summary cts

write_stage
