# CORNERS
# From the clock tree on, the slow and the fast corner are loaded together, so
# that setup is repaired at SS and hold at FF in the same session. The SRAMs
# have one typical view, which serves both corners under the derates that the
# constraints put on it.
set backend_corners {slow fast}

# The kit ships a second, later SIMPLE library for RVT at FF. The releases
# are named so that both corners take the set that the platform's own lists
# name.
set library_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc read_backend_libraries {} {
  global platform_dir vt_tags sram_masters level corner_tag backend_corners library_releases
  define_corners {*}$backend_corners
  source $platform_dir/liberty_suppressions.tcl
  foreach corner $backend_corners {
    foreach tag $vt_tags {
      foreach {group release} $library_releases {
        read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_$corner_tag($corner)_nldm_$release.lib*]
      }
    }
    foreach master $sram_masters($level) {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
}

# A backend stage opens the previous database with both corners. Every stage
# after the tree reads the constraints with propagated clocks and with the
# port budgets referred to the mean clock arrival.
proc open_backend_stage {tree_built} {
  global level signal_layers clock_layers
  set ::clock_tree_built $tree_built
  read_db $::env(INPUT)
  read_backend_libraries
  read_constraints
  set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
}

# Parasitics of a routed database. The kit has one set of extraction rules,
# so one extraction serves both corners.
proc extract_routed_parasitics {spef} {
  global platform_dir backend_corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $backend_corners {
    read_spef -corner $corner $spef
  }
}

# ROUTING CAPACITY
# The global route stage and the repair at the end of the tree stage route
# with the same capacity.
proc set_slice_route_capacity {} {
  # M2 and M3 carry the cells' pin access, so the router keeps more of them
  # free than of M4 and M5, where the long buses run. M5 has no pin to reach
  # and its straps are blockages of their own, so it keeps only 5%. The
  # overflow left at the mouths of the data channels, where about 270 signals a
  # pair turn north into the strip, was vertical (M3 and M5) with 10% of M5
  # and 35% of M3 kept, at 37% and 20% overall use (slice route 5, run 16).
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5 0.05
}

# SUMMARY
# One line a corner, with the hold buffers and the SLVT share, for runs/.
proc report_backend_summary {tag} {
  global backend_corners
  foreach corner $backend_corners {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $tag $corner \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  }
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "%s: cells %d, SLVT %.1f%%, cell area %.0f um2, hold buffers %.1f%% of it" $tag $cells \
    [expr {100.0 * $slvt / max($cells, 1)}] $cell_area [expr {100.0 * $hold_area / max($cell_area, 1.0)}]]
}

# FILL AND DECAP
# Every gap in the rows is filled, decap first, widest first, before detailed
# routing: the decap cells carry M1 shapes of their own, which the router must
# see. The placer fills each gap with cells of its neighbours' threshold
# implant, so every flavour gets its own set.
proc fill_rows {} {
  global vt_tags
  set fill_masters {}
  foreach tag $vt_tags {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${cell}_ASAP7_75t_$tag
    }
  }
  filler_placement $fill_masters
  global_connect
}
