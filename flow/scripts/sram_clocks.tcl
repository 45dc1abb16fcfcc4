# SRAM CLOCK PINS
# The SRAMs need 50 ps of input hold at every corner. Clocked at the same
# time as the registers that launch into them, every input pin would need a
# hold buffer chain. After the tree, each SRAM gets a buffer of its own beside
# its clock pin, so that its 25 fF pin and wire no longer load a shared leaf.
# That buffer's input then moves up the tree, one level at a time, until the
# pin arrives early_ps before the registers' median. Tree buffers left without
# a load are removed. Needs propagated clocks and placement parasitics.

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

proc is_tree_buffer {inst} {
  return [expr {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]}]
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

proc hang_sram_clocks {early_ps buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set target [expr {[median_register_arrival] - $early_ps}]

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
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $buffer $inst]
  }
  estimate_parasitics -placement

  # CLIMB THE TREE
  # A buffer's input goes back down when the longer wire makes its SRAM
  # later than before.
  foreach item $buffers {
    lassign $item buffer inst
    set input [$buffer findITerm A]
    set pin_name "[$inst getName]/clk"
    set arrival [clock_pin_arrival $pin_name]
    set start $arrival
    set steps 0
    while {$arrival > $target} {
      set net [$input getNet]
      set upper [tree_buffer_input $net]
      if {$upper eq ""} {
        break
      }
      $input disconnect
      $input connect $upper
      estimate_parasitics -placement
      set moved [clock_pin_arrival $pin_name]
      if {$moved >= $arrival} {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        break
      }
      set arrival $moved
      incr steps
    }
    puts [format "sram clocks: %s from %.1f to %.1f ps, %d levels up" [$inst getName] $start $arrival $steps]
  }

  # REMOVE UNLOADED TREE BUFFERS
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
  puts [format "sram clocks: target %.1f ps, %d tree buffers removed" $target $removed]
  estimate_parasitics -placement
}
