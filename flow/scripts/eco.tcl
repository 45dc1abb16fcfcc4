source flow/scripts/common.tcl
source flow/$level/backend.tcl

open_backend_stage 1
set stage [file rootname $::env(OUTPUT)]
set block [ord::get_db_block]

# PARASITICS
# The detailed route stage's own extraction is read, not redone: extraction
# rewrites every wire and drops the router's patches (min-area and end-of-line
# shapes), so a database that is written after it has lost them. Nothing in
# this session extracts before the database is written.
set routed_spef [file rootname $::env(INPUT)].spef
if {![file exists $routed_spef]} {
  error "eco: no parasitics beside the routed database ($routed_spef)"
}
foreach corner $backend_corners {
  read_spef -corner $corner $routed_spef
}
report_backend_summary eco_before

# An ECO round runs only where the routed database misses setup at SS or
# hold at either corner, or a port has no buffer, and only for a few hundred
# endpoints at most. One round took run 20 from 241 endpoints at -66.8 ps to
# 14 at -18.9 ps; more misses go back to the tree or placement.
set needed 0
foreach corner $backend_corners {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene min] < 0 || ($corner eq "slow" && [sta::worst_slack_scene $scene max] < 0)} {
    set needed 1
  }
}
set failing [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]

# Input ports that reach a cell other than a buffer. A scan input whose
# chain starts at a flop with no hold miss kept no buffer in run 20, and
# sign-off wants a buffer at every port that switches.
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB[0-9])} [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered $bterm
      set needed 1
      break
    }
  }
}
puts "eco: [llength $unbuffered] input ports without a buffer"
set eco_limit 300
puts "eco: $failing failing endpoints"
# Without a round the database is unchanged, and so are its parasitics,
# which the next stage reads beside it. Run 38's timing ECO round stopped
# for want of them.
if {!$needed || $failing > $eco_limit} {
  puts "eco: no round run"
  write_stage
  file copy -force $routed_spef $stage.spef
  exit
}

# Every cell as it stands, to find what the repair touched.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set connections [$net getName] [lsort $pins]
}

# REPAIR
# Buffer removal is left out, since its slew estimate crashed on the routed
# parasitics of run 20. Rebuffering is left out too: it builds each net's
# tree from the incremental global route, which in run 32 reached only one
# of the two loads of a register's output (RSZ-0074) and stopped the stage.
# Setup is mended here by sizing, threshold swaps, pin swaps and cloning.
remove_fillers
global_route -start_incremental
foreach bterm $unbuffered {
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name "port_buffer_[$bterm getId]" -net_name "port_buffer_[$bterm getId]_net"
}
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 15} message]} {
  puts "eco: hold repair stopped: $message"
}

# Only new and resized cells move. The rest are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
fill_rows

# Wires of every net whose pins changed or moved are destroyed, so that the
# router takes them again.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    lappend pins $name/[[$iterm getMTerm] getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || ![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
}
puts "eco: [llength $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $stage.drc.rpt -droute_end_iter 64 -verbose 1
global_connect
set markers [drt::detailed_route_num_drvs]
puts "eco: $markers markers"
if {$markers > 0} {
  write_db $stage.markers.odb
  error "eco: $markers markers remain, see $stage.drc.rpt"
}

write_stage

extract_routed_parasitics $stage.spef
report_backend_summary eco_after
