# SRAM CLOCK PINS
# The SRAMs need 50 ps of input hold at every corner. Clocked at the same
# time as the registers that launch into them, every input pin would need a
# hold buffer chain. After the tree, each SRAM gets a buffer of its own beside
# its clock pin, so that its 25 fF pin and wire no longer load a shared leaf.
# That buffer is driven by a feed buffer whose input moves up the tree, one
# level at a time, until the pin arrives early_ps before the registers'
# median. Tree buffers left without a load are removed. Needs propagated
# clocks and placement parasitics.

proc clock_pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc median_register_arrival {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match *DFF* $cell] || [string match SDF* $cell]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "sram clocks: no register clock arrival, the clocks are not propagated"
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# The tree's own buffers, and the wire and slew buffers that the tree's net
# repair puts on its long nets. The climb stopped at those before, one level
# up. Repair buffers take the hierarchy of the loads that they drive
# (u_data/load_slew8112), so the name is matched after its last '/': matched
# on the whole name, four data and check SRAMs of run 30 stayed 0 levels up,
# clocked 130 to 180 ps after the other macros.
proc is_tree_buffer {inst} {
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match delaybuf* $name]} {
    return 1
  }
  set leaf [lindex [split $name /] end]
  if {![regexp {^(wire|load_slew)[0-9]+$} $leaf]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc tree_buffer_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![is_tree_buffer $inst]} {
        return ""
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return ""
}

# CLIMB THE TREE
# A buffer's input moves up the tree one level at a time while the arrival
# that measure returns is later than the target. At each level the buffer is
# tried where it stands and beside the tree buffer that drove it before, whose
# input is on the new net. Standing at its pin, a buffer far from the tree
# hangs a long wire on the upper net, so at_driver_only keeps it beside the
# tree buffer. It goes back down when no place brings the arrival nearer the
# target than before, so that a long step is not taken past the target.
# Returns the arrivals before and after and the levels climbed.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc climb_tree {input measure target {at_driver_only 0}} {
  set buffer [$input getInst]
  set arrival [{*}$measure]
  set start $arrival
  set steps 0
  while {$arrival > $target} {
    set net [$input getNet]
    set upper [tree_buffer_input $net]
    if {$upper eq ""} {
      break
    }
    set here [$buffer getLocation]
    set places {}
    if {!$at_driver_only} {
      lappend places $here
    }
    lappend places [[net_driver $net] getLocation]
    $input disconnect
    $input connect $upper
    set best ""
    foreach place $places {
      $buffer setLocation {*}$place
      estimate_parasitics -placement
      set moved [{*}$measure]
      if {$best eq "" || $moved < [lindex $best 0]} {
        set best [list $moved $place]
      }
    }
    lassign $best moved place
    if {abs($moved - $target) >= abs($arrival - $target)} {
      $input disconnect
      $input connect $net
      $buffer setLocation {*}$here
      estimate_parasitics -placement
      break
    }
    $buffer setLocation {*}$place
    estimate_parasitics -placement
    set arrival $moved
    incr steps
  }
  return [list $start $arrival $steps]
}

# UNLOADED TREE BUFFERS
# Removed after a climb, since a buffer left without a load still toggles.
proc remove_unloaded_tree_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![is_tree_buffer $inst]} {
        continue
      }
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          set loaded 1
        }
      }
      if {!$loaded} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            odb::dbNet_destroy [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
        incr removed
        set changed 1
      }
    }
  }
  return $removed
}

# REGISTER TREE
# The builder puts the clock gates, with the SRAMs, on one tree and the
# ungated registers on a second tree (clk_regs), which it balances with delay
# buffers on placement parasitics. On global-route parasitics the first
# tree's long top nets slowed down and the delay buffers did not, so the
# ungated registers arrived up to 250 ps before the gated ones. The second
# tree's root buffer therefore hangs on the first tree and moves down it, one
# level at a time and to the branch nearest it, until the median of its
# registers is nearest the median of the gated registers.
proc gated_registers {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        dict set names [[$iterm getInst] getName] 1
      }
    }
  }
  return $names
}

proc register_arrivals {gated names} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match *DFF* $cell] && ![string match SDF* $cell]} {
      continue
    }
    # The gated set holds database names, which keep the escapes before
    # brackets that the timer's names drop.
    if {[dict exists $names [[sta::sta_to_db_inst [$pin instance]] getName]] == $gated} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "register tree: no register clock arrival, the clocks are not propagated"
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc tree_children {net skip} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ne $skip && [is_tree_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [list $inst [$output getNet]]
        }
      }
    }
  }
  return $children
}

proc balance_register_tree {root_net_name} {
  set block [ord::get_db_block]
  set root [$block findNet $root_net_name]
  if {$root eq "NULL"} {
    error "register tree: no net $root_net_name"
  }

  # The chain from the main tree to the second tree's root buffer.
  set net $root
  set head ""
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_tree_buffer $driver]} {
      break
    }
    set head $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        set net [$iterm getNet]
      }
    }
    if {[llength [tree_children $net $head]] > 0} {
      break
    }
  }
  if {$head eq ""} {
    error "register tree: $root_net_name has no tree buffer ahead of it"
  }

  # The builder's delay buffers go, and the second tree's root buffer hangs
  # on the first tree instead, where it shares the first tree's long top
  # nets. Delay buffers balanced on placement parasitics alone drifted 250 ps
  # from those nets on global-route parasitics.
  set root_buffer [net_driver $root]
  set removed 0
  if {$root_buffer ne $head} {
    foreach iterm [$root_buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        $iterm connect $net
        set input $iterm
      }
    }
    set head $root_buffer
    set removed [remove_unloaded_tree_buffers]
    estimate_parasitics -placement
  }

  set names [gated_registers]
  set target [register_arrivals 1 $names]
  set arrival [register_arrivals 0 $names]
  set start $arrival
  set steps 0
  lassign [$head getLocation] head_x head_y
  while {$arrival < $target} {
    set here [$input getNet]
    set nearest ""
    foreach child [tree_children $here $head] {
      lassign $child inst child_net
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $child_net]
      }
    }
    if {$nearest eq ""} {
      break
    }
    $input disconnect
    $input connect [lindex $nearest 1]
    estimate_parasitics -placement
    set moved [register_arrivals 0 $names]
    if {abs($moved - $target) >= abs($arrival - $target)} {
      $input disconnect
      $input connect $here
      estimate_parasitics -placement
      break
    }
    set arrival $moved
    incr steps
  }
  puts [format "register tree: %s from %.1f to %.1f ps against %.1f ps behind the gates, %d levels down, %d delay buffers removed" \
    $root_net_name $start $arrival $target $steps $removed]
}

proc hang_sram_clocks {early_ps buffer_master feed_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set feed_cell [[ord::get_db] findMaster $feed_master]

  # A BUFFER BESIDE EACH CLOCK PIN
  set buffers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock [$inst findITerm clk]
    set net [$clock getNet]
    lassign [$clock getAvgXY] found x y
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}]
    } else {
      set x [expr {[$box xMax] + [ord::microns_to_dbu 2.0]}]
    }
    set name "sram_clock_[llength $buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $clock disconnect
    $clock connect $output
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # The feed buffer climbs and stays beside the tree buffer that it taps,
    # so that the wire along the macro row is on its own net. Hung on the
    # upper tree nets, up to 190 um of it made the registers below those
    # nets about 50 ps late on global-route parasitics.
    set feed [odb::dbInst_create $block $feed_cell "sram_feed_[llength $buffers]"]
    set feed_net [odb::dbNet_create $block "sram_feed_[llength $buffers]_net"]
    $feed_net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$feed findITerm Y] connect $feed_net
    [$feed findITerm A] connect $net
    $feed setLocation {*}[[net_driver $net] getLocation]
    $feed setPlacementStatus PLACED
    lappend buffers [list $feed $inst]
  }
  estimate_parasitics -placement

  # CLIMB THE TREE
  # Each climb loads the upper tree and delays the registers, so the target
  # follows their median from one SRAM to the next.
  foreach item $buffers {
    lassign $item buffer inst
    set input [$buffer findITerm A]
    set pin_name "[$inst getName]/clk"
    set target [expr {[median_register_arrival] - $early_ps}]
    lassign [climb_tree $input [list clock_pin_arrival $pin_name] $target 1] start arrival steps
    puts [format "sram clocks: %s from %.1f to %.1f ps, %d levels up" [$inst getName] $start $arrival $steps]
  }

  set removed [remove_unloaded_tree_buffers]
  puts [format "sram clocks: last target %.1f ps, %d tree buffers removed" $target $removed]
  estimate_parasitics -placement
}

# INPUT REGISTER CLOCKS
# The port budgets count from the mean register clock arrival, with a
# minimum input delay of zero. Registers behind a clock gate arrive after
# that mean, so every input bit they capture needed a chain of hold buffers,
# and those chains filled the column beside the pins. Each clone of the
# gates named here gets a buffer of its own beside its clock pin, whose input
# climbs the tree until the gate's latest register arrives early_ps before
# the mean. The buffer stays beside the tree buffer that it taps. Left at
# their gates, three of them hung about 50 um of wire each on one upper net
# and delayed the 2,000 registers below it by 7 ps.
proc latest_register_arrival {gate} {
  set latest ""
  set output [$gate findITerm GCLK]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set arrival [clock_pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  return $latest
}

proc hang_gate_clocks {gate_pattern early_ps buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    error "gate clocks: expected one clock, found [llength $clocks]"
  }
  set target [expr {[mean_clock_arrival [get_full_name [lindex $clocks 0]] slow] - $early_ps}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $gate_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    error "gate clocks: no clock gate matches $gate_pattern"
  }
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    set name "gate_clock_[$gate getId]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $clock disconnect
    $clock connect $output
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  detailed_placement
  estimate_parasitics -placement

  foreach gate $gates {
    set input [[$block findInst "gate_clock_[$gate getId]"] findITerm A]
    lassign [climb_tree $input [list latest_register_arrival $gate] $target 1] start arrival steps
    puts [format "gate clocks: %s from %.1f to %.1f ps, %d levels up" [$gate getName] $start $arrival $steps]
  }
  set removed [remove_unloaded_tree_buffers]
  puts [format "gate clocks: %d gates, target %.1f ps, %d tree buffers removed" [llength $gates] $target $removed]
  estimate_parasitics -placement
}


# EARLY REGISTER CLOCKS
# The registers that match a pattern get one buffer of their own, placed at
# their centre, whose input climbs the tree until the latest of them arrives
# early_ps before the mean clock arrival. For launch registers whose own
# input paths are short.
proc latest_arrival_of {registers} {
  set latest ""
  foreach register $registers {
    set arrival [clock_pin_arrival [$register getName]/CLK]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

proc hang_register_clocks {register_pattern early_ps buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    error "register clocks: expected one clock, found [llength $clocks]"
  }
  set target [expr {[mean_clock_arrival [get_full_name [lindex $clocks 0]] slow] - $early_ps}]
  set registers {}
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[regexp $register_pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $registers] == 0} {
    error "register clocks: no register matches $register_pattern"
  }
  # The buffer starts on the leaf of the latest register.
  set latest ""
  foreach register $registers {
    set arrival [clock_pin_arrival [$register getName]/CLK]
    if {$arrival ne "" && ($latest eq "" || $arrival > [lindex $latest 0])} {
      set latest [list $arrival [[$register findITerm CLK] getNet]]
    }
  }
  if {$latest eq ""} {
    error "register clocks: the registers of $register_pattern have no clock arrival"
  }
  set name "register_clock_[[lindex $registers 0] getId]"
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach register $registers {
    set clock [$register findITerm CLK]
    $clock disconnect
    $clock connect $output
  }
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect [lindex $latest 1]
  set count [llength $registers]
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement

  lassign [climb_tree [$buffer findITerm A] [list latest_arrival_of $registers] $target 1] start arrival steps
  set removed [remove_unloaded_tree_buffers]
  puts [format "register clocks: %d registers of %s from %.1f to %.1f ps against %.1f ps, %d levels up, %d tree buffers removed" \
    $count $register_pattern $start $arrival $target $steps $removed]
  estimate_parasitics -placement
}
