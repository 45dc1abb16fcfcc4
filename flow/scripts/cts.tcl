source flow/scripts/common.tcl
source flow/$level/backend.tcl

open_backend_stage 0
set block [ord::get_db_block]

# TIE CELLS
# Synthesis leaves one tie cell for each module, and hierarchical synthesis
# keeps constants at module boundaries: in run 17 one TIELOx1 in u_out drove
# 375 pins of the check-bit decoders, at 1.09 ns of slew at sign-off against
# the 0.32 ns limit (slice sign-off run 2). Each load gets a tie cell of its
# own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
detailed_placement

# CLOCK GATES
# Gates are split into clones of at most 16 registers within 30 um, each an
# ICGx3 that drives its group without a tree of its own (below).
source flow/scripts/clock_gates.tcl
split_clock_gates 16 30 ICGx3_ASAP7_75t_L
detailed_placement

# TREE
# BUFx12 at the root and in the trunk, on M4 and M5. Only the free clock net
# gets a tree, so each gate is a sink of it and drives its registers
# directly. A tree below a gate made the builder hang the gate about 200 ps
# ahead of its registers, which the enable path then lost. The tree gets no
# non-default rule, because repair after the tree stops with ODB-0445 on
# nets that carry one. Dummy loads are left out, because the builder picks an
# RVT inverter for them that it then cannot find in the database (CTS-0118).
set clock_net [[[$block findBTerm clk] getNet] getName]
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L -clk_nets $clock_net \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
detailed_placement
write_db [file rootname $::env(OUTPUT)].tree.odb

set ::clock_tree_built 1
read_constraints
# The constraints read before the tree set the SRAM clock pins 50 ps early
# for the ideal clocks of placement. Read again, they do not take that back,
# and a pin latency replaces the propagated arrival at the pin, so it is
# removed here. Left in, run 32's macros were timed at -50 ps, about 350 ps
# ahead of their tree, and the stage ended at -349.1 ps at SS.
set sram_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"]
if {[llength $sram_clock_pins]} {
  unset_clock_latency $sram_clock_pins
}
estimate_parasitics -placement

# UNGATED REGISTERS
# The builder's second tree, for the registers without a clock gate, joins
# the first tree lower down, so that those registers arrive with the gated
# ones.
source flow/scripts/sram_clocks.tcl
balance_register_tree ${clock_net}_regs
detailed_placement
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM's clock pin moves to the register tree 50 ps ahead of the
# registers, which covers its 50 ps input hold without buffers. A BUFx8 at
# the pin is fed by a BUFx12 at the tree tap, which drives the wire along
# the macro row.
hang_sram_clocks 50 BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
detailed_placement

# INPUT REGISTER CLOCKS
# The registers of the request inputs are clocked 20 ps before the mean
# arrival, to which the port budgets refer, so that the inputs need few hold
# buffers beside the pins. Synthesis keeps slc_slice_in as a module of its
# own once it is large enough (run 33), which names its cells u_in/..., so
# the pattern takes either separator.
hang_gate_clocks u_in?u_input_gate.u_icg* 20 BUFx8_ASAP7_75t_L
detailed_placement

# WAY SELECT CLOCKS
# In the channel form (SLICE_WAY_SELECTS, way_selects.tcl) the way select
# registers stand alone in their pairs' channels, away from the register
# tree's leaves. The builder clocked them up to 140 ps after the syndrome
# registers that they feed (run 34), and a buffer of their own that climbed
# the tree still left the east pairs' 100 ps late (run 35), since the tree
# does not reach into the channels. Each is then clocked from the pin buffer
# of its own way's SRAM, which stands in the same channel. In the strip and
# edge forms the registers stand among the strip's leaves, where the builder
# clocked them 85 ps after the syndrome registers behind the read chain
# (run 38, -85.5 ps at SS after routing), so they get a buffer of their own
# that climbs until they arrive 65 ps before the mean. Their own inputs come
# from stage 2 registers through the way decoder and have about 500 ps to
# spare.
source flow/slc_slice/way_selects.tcl
if {[way_select_mode] ne "channel"} {
  hang_register_clocks {^u_data/stage3_select} 65 BUFx8_ASAP7_75t_L
  detailed_placement
} else {
  set way_macros [dict create]
  set way_registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_data/g_data\\?\[([0-9]+)\\?\]\.u_data_sram/u_macro$} [$inst getName] -> way]} {
      dict set way_macros $way $inst
    } elseif {[regexp {^u_data/stage3_select\\?\[([0-9]+)\\?\]} [$inst getName] -> way]} {
      dict set way_registers $way $inst
    }
  }
  if {[dict size $way_macros] != 8 || [dict size $way_registers] != 8} {
    error "cts: found [dict size $way_registers] way select registers and [dict size $way_macros] data SRAMs, expected 8 of each"
  }
  dict for {way register} $way_registers {
    set sram_clock [[[dict get $way_macros $way] findITerm clk] getNet]
    set clock [$register findITerm CLK]
    $clock disconnect
    $clock connect $sram_clock
    puts "cts: [$register getName] clocked from [$sram_clock getName]"
  }
}
puts "cts: [remove_unloaded_tree_buffers] tree buffers removed"
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

report_clock_skew
report_clock_latency -clock clk_cache

# TIMING REPAIR
# The repair reads global-route parasitics. On placement parasitics the
# clock arrivals of run 17 (slice route 5) were 100 to 180 ps earlier than
# after global route, and unevenly so, which left 649 hold buffers where
# hold did not fail and put up to nine of them into one setup path. Repair
# with the router's own parasitics reroutes every net that it touches, which
# took 50 minutes of setup and 74 of hold repair in run 18 without closing
# hold. So the route's parasitics are written per corner and read back over
# placement estimates: nets that the repair leaves alone keep the route's
# values, and nets that it changes get placement estimates (run 19 met setup
# so in minutes). The route is redone from scratch in the global route
# stage, and this stage leaves no route behind: in run 19 the router's
# incremental update after the repair ended in a segmentation fault.
# This route only gives the repair its parasitics, and the global route stage
# routes again from scratch and must end without overflow. In run 43 two
# clock nets of the tree, each led across a check macro where no horizontal
# track is free, left 120 gcells of overflow here, and the stage stopped
# (GRT-0116) before its repair; so overflow is allowed in this route alone.
set_slice_route_capacity
global_route -congestion_iterations 50 -resistance_aware -allow_congestion
set route_spef [file rootname $::env(OUTPUT)].route
estimate_parasitics -global_routing -spef_file $route_spef.spef
report_backend_summary cts_routed
estimate_parasitics -placement
foreach corner $backend_corners {
  set file ${route_spef}_$corner.spef
  if {![file exists $file]} {
    error "cts: the global route wrote no parasitics for $corner ($file)"
  }
  read_spef -corner $corner $file
}

# Setup first at SS, then hold at both corners with a 15 ps margin, of which
# sign-off in the flat top takes 4 to 6 ps.
repair_timing -setup -repair_tns 100
# The repair's cap counts buffers against all instances, the 10% limit
# counts hold-buffer area against cell area (scripts/layout_metrics.tcl), and
# the small hold buffers make the count the tighter one, so the cap is 15%. A
# repair that reaches it stops with RSZ-0060, and what is left is reported
# rather than ending the stage.
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 15} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect

# Route parasitics on untouched nets, placement estimates on the rest.
report_backend_summary cts

write_stage
