source flow/scripts/common.tcl
source flow/$level/backend.tcl

# CORNERS
# The clock pin slew limit is judged at TT, so this round loads TT beside SS
# and FF.
set backend_corners {slow typical fast}
open_backend_stage 1
set stage [file rootname $::env(OUTPUT)]
set block [ord::get_db_block]

# New cells and nets carry the round's stage number, so that a second round
# names its own apart from the first one's.
if {![regexp {_([0-9]+)_timing_eco$} $stage -> round_number]} {
  error "timing eco: stage $stage has no round number"
}
set prefix "eco${round_number}"

# PARASITICS
# As in the first ECO round, the previous stage's own extraction is read and
# nothing is extracted before the database is written.
set routed_spef [file rootname $::env(INPUT)].spef
if {![file exists $routed_spef]} {
  error "timing eco: no parasitics beside the routed database ($routed_spef)"
}
foreach corner $backend_corners {
  read_spef -corner $corner $routed_spef
}
report_backend_summary timing_eco_before

# MARGINS
set setup_margin 10.0
set hold_floor 5.0
set clock_slew_limit 60.0
set clock_slew_margin 0.0
set skew_reach 40.0
# Liberty's slew limit at SS, in ps
set slew_limit 320.0

proc worst {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

proc worst_hold {} {
  return [expr {min([worst slow min], [worst fast min])}]
}

proc report_round {tag} {
  puts [format "timing eco: %s, setup %.1f ps at SS (%d endpoints), hold %.1f ps at SS and %.1f ps at FF" \
    $tag [worst slow max] [sta::endpoint_violation_count max] [worst slow min] [worst fast min]]
}

# Every cell and net as it stands, to find what the round touched. A cell
# that only changed its threshold voltage keeps its footprint and pins, so
# its wires stay.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set connections [$net getName] [lsort $pins]
}

# Cells of the setup paths at SS within the margin, from the endpoint back to
# the launching register, which is kept.
proc failing_path_cells {} {
  set names [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $::setup_margin] {
    foreach pin [[$path_end path] pins] {
      set pin_name [get_full_name $pin]
      if {[string first / $pin_name] < 0} {
        break
      }
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
      if {[regexp {/(CLK|clk)$} $pin_name]} {
        break
      }
    }
  }
  return [dict keys $names]
}

# The SLVT twin of an LVT or RVT cell, if it has the same width.
proc slvt_twin {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    return NULL
  }
  return $twin
}

# THRESHOLD VOLTAGE
# Cells on paths within the setup margin become SLVT where the twin has the
# same footprint, so that no wire changes. Clock gates stay, since they set
# the arrival of every register behind them, and so does a cell with less
# than 10 ps of hold above the floor on its own output. A round that still
# takes hold below the floor, or below where it stood, is taken back.
for {set round 1} {$round <= 3} {incr round} {
  set hold_before [worst_hold]
  set swapped {}
  foreach name [failing_path_cells] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set twin [slvt_twin $inst]
    if {$twin eq "NULL"} {
      continue
    }
    set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    set hold_path [lindex [find_timing_paths -path_delay min -corner fast -through $outputs] 0]
    if {$hold_path ne "" && [sta::time_sta_ui [$hold_path slack]] < $hold_floor + 10.0} {
      continue
    }
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  if {[llength $swapped] == 0} {
    break
  }
  if {[worst_hold] < min($hold_floor, $hold_before)} {
    foreach entry $swapped {
      lassign $entry inst master
      $inst swapMaster $master
    }
    report_round "SLVT round $round taken back ([llength $swapped] cells)"
    break
  }
  report_round "SLVT round $round, [llength $swapped] cells"
}

# CLOCK PIN SLEW AT TT
# The rising edge is the one that the sign-off command judges at a clock pin.
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -corner typical $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> low high]} {
    error "timing eco: no rising slew in '$text'"
  }
  return $high
}

# Register and macro clock pins over the limit less the margin, by net. These
# are the tree's sinks, where the limit applies; a clock gate's own clock pin
# is a tree node, and the registers behind it are judged at theirs.
proc clock_pins_over {} {
  set over [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || [string match BUF* $master_name] || [string match ICG* $master_name]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[typical_slew $pin] > $::clock_slew_limit - $::clock_slew_margin} {
        dict lappend over [$net getName] $iterm
      }
    }
  }
  return $over
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# A round whose threshold swaps leave nothing else to mend writes the
# database with its wires as they are, and the parasitics stay valid.
proc signal_slew_violators {} {
  set pins {}
  foreach pin_name [slew_violators] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      lappend pins $pin_name
    }
  }
  return $pins
}

set clock_over [clock_pins_over]
set slew_over [signal_slew_violators]
puts [format "timing eco: %d clock nets with pins over %.0f ps at TT, %d signal pins over the slew limit" \
  [dict size $clock_over] [expr {$clock_slew_limit - $clock_slew_margin}] [llength $slew_over]]
if {[worst slow max] >= 0 && [worst_hold] >= 0 && [dict size $clock_over] == 0 && [llength $slew_over] == 0} {
  puts "timing eco: nothing to route again"
  write_stage
  file copy -force $routed_spef $stage.spef
  report_backend_summary timing_eco_after
  exit
}

# Everything below changes wires, and is routed again at the end.
remove_fillers
global_route -start_incremental

# USEFUL SKEW
# A register that launches a failing path and has setup slack to spare on its
# own inputs is moved to a nearby clock net of the same tree that arrives
# earlier, by at least the miss and at most the spare. In run 23 the select
# registers of the data ways were clocked last of all, 158 um from their
# leaf's driver, while the syndrome registers that they feed sit on the
# early branch.
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend drivers $iterm
      }
    }
  }
  return $drivers
}

# Launching registers of the failing setup paths at SS, with the worst slack
# of the paths that each one starts.
proc failing_launchers {} {
  set launchers [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [lreverse [[$path_end path] pins]] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {/CLK$} [get_full_name $pin]] && [llength [get_pins -quiet [get_full_name $cell]/D]]} {
        set name [get_full_name $cell]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $launchers $name] || $slack < [dict get $launchers $name]} {
          dict set launchers $name $slack
        }
        break
      }
    }
  }
  return $launchers
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set moves {}
set drivers [clock_drivers]
for {set pass 1} {$pass <= 2} {incr pass} {
  set launchers [failing_launchers]
  foreach name [dict keys $launchers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set clock_iterm [$inst findITerm CLK]
    set clock_net [$clock_iterm getNet]
    set driver [net_driver $clock_net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "timing eco: $name is behind a gate, not moved"
      continue
    }
    set needed [expr {$setup_margin - [dict get $launchers $name]}]
    set input_path [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $name/D]] 0]
    set spare [expr {[sta::time_sta_ui [$input_path slack]] - $setup_margin}]
    set arrival [pin_arrival [get_pins $name/CLK]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach iterm $drivers {
      set net [$iterm getNet]
      if {$net eq $clock_net} {
        continue
      }
      set early [expr {$arrival - [pin_arrival [get_pins [[$iterm getInst] getName]/Y]]}]
      if {$early < $needed || $early > $spare} {
        continue
      }
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance <= [ord::microns_to_dbu $skew_reach] && ($best eq "" || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "timing eco: %s misses by %.1f ps, %.1f ps to spare, no clock net in reach" $name [expr {-[dict get $launchers $name]}] $spare]
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    lappend moves $name
    puts [format "timing eco: %s moved from %s to %s, %.1f um away (missed by %.1f ps, %.1f ps to spare)" \
      $name [$clock_net getName] [$best getName] [ord::dbu_to_microns $best_distance] [expr {-[dict get $launchers $name]}] $spare]
  }
}

# The nets that lost or gained a clock pin have no parasitics until they are
# routed again, which leaves their wire out of the timing below.
report_round "skew, [llength $moves] registers moved"

# CLOCK PIN SLEW
# A register or macro clock pin over the limit at TT gets a buffer of its
# own beside it, fed from the same net. Neither a buffer before a clock gate
# (run 25: 47 ps later at the gate's registers and 31.6 ps of input hold)
# nor a stronger driver on a gate's own clock net (run 26: the net was
# routed again with 132 ps of slew at FF) is used, now that gates are left.
set clock_fixes 0
dict for {net_name over} [clock_pins_over] {
  set x 0
  set y 0
  set names {}
  foreach iterm $over {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
    lappend names [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  set x [ord::dbu_to_microns [expr {$x / [llength $over]}]]
  set y [ord::dbu_to_microns [expr {$y / [llength $over]}]]
  incr clock_fixes
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name -load_pins $names -location [list $x $y] \
    -buffer_name "${prefix}_clock_slew_$clock_fixes" -net_name "${prefix}_clock_slew_${clock_fixes}_net"
  puts "timing eco: [llength $over] clock pins of $net_name over [expr {$clock_slew_limit - $clock_slew_margin}] ps get a buffer at ($x $y)"
}

# PORT REGISTER SKEW
# The port budgets count from the mean clock arrival at the registers on
# port paths, and each of those registers is to arrive within 5% of the
# period of that mean at every corner, which the specification's limit
# gives as 46.9 ps. Registers that arrive earlier than the window at SS less
# a 5 ps margin and sit behind a clock gate whose own clock net runs from a
# buffer to that gate alone are made later by threshold voltage, which
# keeps every wire and so every parasitic: the buffer becomes its RVT twin,
# and the gate too where that is not enough. In run 23 the input registers
# behind the three gates of the input stage arrived up to 50.5 ps before
# the mean by the sign-off command's reading. A BUFx8 halfway along each
# gate's 96 um clock net (run 27) made them 29 ps later at FF, and their
# input hold -14.6 ps.
# The test inputs are left out, as in functional mode, where they are held,
# but with the test pins free the set is still that of shift mode: 1,336
# registers on run 23 with a mean clock arrival of 432.0 ps at SS, where
# the sign-off command's functional reading counts 1,138 with a mean of
# 404.8 ps. The registers that both find early are those of the same three
# gates.
set port_skew_limit 46.9
set port_skew_margin 5.0
proc port_registers {} {
  set cells [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[string match */D [get_full_name $pin]]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [llength [get_pins -quiet [get_full_name $cell]/CLK]] && [llength [get_pins -quiet [get_full_name $cell]/D]]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  return [dict keys $cells]
}

set registers [port_registers]
set total 0.0
foreach name $registers {
  set port_arrival($name) [get_property [get_pins $name/CLK] arrival_max_rise]
  set total [expr {$total + $port_arrival($name)}]
}
set mean [expr {$total / [llength $registers]}]
set feeds [dict create]
set early 0
foreach name $registers {
  set offset [expr {$port_arrival($name) - $mean}]
  if {$offset > -($port_skew_limit - $port_skew_margin)} {
    continue
  }
  incr early
  set gate [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/CLK]] -filter "direction == output"]]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    puts [format "timing eco: port register %s at %.1f ps from the mean is not behind a gate, left" $name $offset]
    continue
  }
  set feed [[$gate findITerm CLK] getNet]
  set driver [net_driver $feed]
  if {[llength [$feed getITerms]] != 2 || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts [format "timing eco: port register %s at %.1f ps from the mean is behind %s, whose clock net is not one buffer's to it alone, left" $name $offset [$gate getName]]
    continue
  }
  if {![dict exists $feeds [$feed getName]] || $offset < [dict get $feeds [$feed getName]]} {
    dict set feeds [$feed getName] $offset
  }
}
puts [format "timing eco: %d port registers, mean clock arrival %.1f ps at SS, %d earlier than %.1f ps before it" \
  [llength $registers] $mean $early [expr {$port_skew_limit - $port_skew_margin}]]
proc rvt_twin {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    return NULL
  }
  return $twin
}

proc earliest_behind {gate} {
  set earliest ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  return $earliest
}

set port_swaps 0
dict for {net_name offset} $feeds {
  set db_net [$block findNet $net_name]
  set driver [net_driver $db_net]
  foreach iterm [$db_net getITerms] {
    if {$iterm ne $driver} {
      set gate [$iterm getInst]
    }
  }
  foreach inst [list [$driver getInst] $gate] {
    if {[earliest_behind $gate] - $mean > -($port_skew_limit - $port_skew_margin)} {
      break
    }
    set original [[$inst getMaster] getName]
    set twin [rvt_twin $inst]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    incr port_swaps
    puts [format "timing eco: %s from %s to %s, its gate's earliest register now %.1f ps from the mean" \
      [$inst getName] $original [$twin getName] [expr {[earliest_behind $gate] - $mean}]]
  }
}
report_round "port register skew, $port_swaps cells to RVT"

# HOLD
# The moved registers and the new clock buffers shift hold, which is
# repaired with the same margin as in the first round. Setup is not repaired
# here, since the nets that this round changed have no parasitics until they
# are routed again.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5} message]} {
  puts "timing eco: hold repair stopped: $message"
}
report_round "hold repair"

# SLEW
# A signal pin over Liberty's 320 ps at SS gets a repeater halfway along its
# net, of the driver's own cell where that is a buffer and a BUFx8 otherwise,
# and every load at least as far from the driver goes behind it, so that the
# driver's own wire ends there. Electrical repair is not used here, since its
# long-wire buffers rerouted badly into the SRAM inputs in run 20 and again
# in a first try of this round, where one gave an SRAM write-data pin 417 ps.
# A clock net from one buffer to one pin gets a repeater of its own, below;
# any other clock net is left to the tree stage and reported.
# The repeaters come after hold repair, since their new nets have no
# parasitics until they are routed; the routed result is judged afresh.
set repeaters 0
foreach pin_name [slew_violators] {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set net_name [get_full_name $net]
  set db_net [$block findNet $net_name]
  set slew [get_property $pin slew_max]
  if {[llength $driver] != 1} {
    puts "timing eco: $pin_name has no single driver, left"
    continue
  }
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$driver_inst getLocation] x0 y0
  lassign [$load_inst getLocation] x1 y1
  if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
    set clock_master [[$driver_inst getMaster] getName]
    if {[llength [$db_net getITerms]] != 2 || ![string match BUF* $clock_master]} {
      puts [format "timing eco: %s at %.1f ps is on the clock net %s, which is not one buffer's to one pin, left" $pin_name $slew $net_name]
      continue
    }
    # FEED REPEATER
    # A clock net from one buffer to one pin, such as an SRAM clock feed
    # along the macro row, gets a BUFx4 at 70% of the way. The feed's wire
    # is part of its SRAM's clock arrival, and the write paths into the
    # last data SRAMs had 4 to 13 ps of setup (run 26), so the arrival is to
    # stay: by Elmore a cut at f saves 2 f (1 - f) of the wire's own delay,
    # about 46 ps of the 110 ps of a 226 um feed at 70%, against about 40 ps
    # for the BUFx4 itself at SS, and the slew at its input falls to about
    # half (f squared). A BUFx2 halfway clocked its SRAM 100 ps later.
    set x [ord::dbu_to_microns [expr {round($x0 + 0.7 * ($x1 - $x0))}]]
    set y [ord::dbu_to_microns [expr {round($y0 + 0.7 * ($y1 - $y0))}]]
    incr repeaters
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name -load_pins [list $pin_name] -location [list $x $y] \
      -buffer_name "${prefix}_feed_repeater_$repeaters" -net_name "${prefix}_feed_repeater_${repeaters}_net"
    puts [format "timing eco: %s at %.1f ps on the clock net %s gets a BUFx4 at 70%% of the way, at (%.1f %.1f)" $pin_name $slew $net_name $x $y]
    continue
  }
  if {[string match "${prefix}_slew_repeater_*" [$driver_inst getName]]} {
    puts "timing eco: $pin_name is behind this round's repeater already"
    continue
  }
  set master [[$driver_inst getMaster] getName]
  if {![string match BUF* $master]} {
    set master BUFx8_ASAP7_75t_SL
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]

  # LOADS BEHIND THE REPEATER
  set reach [expr {abs($x - $x0) + abs($y - $y0)}]
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] lx ly
    if {[get_full_name $load] eq $pin_name || abs($lx - $x0) + abs($ly - $y0) >= $reach} {
      lappend loads [get_full_name $load]
    }
  }
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  puts [format "timing eco: %s at %.1f ps gets a %s halfway along %s, at (%.1f %.1f), for %d loads" \
    $pin_name $slew $master $net_name $x $y [llength $loads]]
  incr repeaters
  insert_buffer -buffer_cell $master -net $net_name -load_pins $loads -location [list $x $y] \
    -buffer_name "${prefix}_slew_repeater_$repeaters" -net_name "${prefix}_slew_repeater_${repeaters}_net"
}

# TRIAL STOP
# With TIMING_ECO_DRY=1 the round reports its timing here and writes nothing.
if {[info exists ::env(TIMING_ECO_DRY)] && $::env(TIMING_ECO_DRY)} {
  report_checks -path_delay max -corner slow -format end -group_path_count 10
  report_checks -path_delay min -corner fast -format end -group_path_count 10
  report_check_types -max_slew -violators
  exit
}

# Only new cells and cells that changed size move. The rest are locked while
# they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getWidth] [$inst getLocation]]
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
set touched 0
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
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getWidth] [$inst getLocation]]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || ![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "timing eco: $touched nets routed again"

global_route -end_incremental
detailed_route -output_drc $stage.drc.rpt -droute_end_iter 64 -verbose 1
global_connect
set markers [drt::detailed_route_num_drvs]
puts "timing eco: $markers markers"
if {$markers > 0} {
  write_db $stage.markers.odb
  error "timing eco: $markers markers remain, see $stage.drc.rpt"
}

write_stage

extract_routed_parasitics $stage.spef
report_backend_summary timing_eco_after
