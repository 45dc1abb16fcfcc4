# BUFFER CHAINS
# A chain is a row of buffers along a path of straight legs, each driving
# the next, with no more than step microns between neighbours. The trunk of
# the hub clock, the slice clock chains and the scan enable's root all use
# it. Every buffer gets a clock net of its own.
proc place_buffer {name master x y input_net sig_type} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType $sig_type
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {buffer} {
  return [[$buffer findITerm Y] getNet]
}

# Points every step microns or less along the legs through corners, the
# first corner left out and the last one kept.
proc path_points {corners step} {
  set length 0.0
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners [expr {$i - 1}]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
  set spacing [expr {$length / $count}]
  set points {}
  for {set n 1} {$n <= $count} {incr n} {
    set remaining [expr {$n * $spacing}]
    for {set i 1} {$i < [llength $corners]} {incr i} {
      lassign [lindex $corners [expr {$i - 1}]] x0 y0
      lassign [lindex $corners $i] x1 y1
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$remaining <= $leg + 1e-6 || $i == [llength $corners] - 1} {
        set fraction [expr {$leg > 0 ? min(1.0, $remaining / $leg) : 1.0}]
        lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        break
      }
      set remaining [expr {$remaining - $leg}]
    }
  }
  return $points
}

proc buffer_chain {prefix master input_net corners step} {
  set buffers {}
  set net $input_net
  foreach point [path_points $corners $step] {
    lassign $point x y
    set buffer [place_buffer "${prefix}_[llength $buffers]" $master $x $y $net CLOCK]
    lappend buffers $buffer
    set net [output_net $buffer]
  }
  return $buffers
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {max(1, [llength $iterms])}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# REGISTERS OF A SINK
# The registers that a clock sink stands for: itself, or every register
# behind a clock gate. Register file pins are balanced on their own. Names
# are the timer's, which has no escapes before brackets.
proc timer_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc sink_registers {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set names {}
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      foreach load [net_loads $gated] {
        lappend names [timer_name [$load getInst]]
      }
    }
    return $names
  }
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    return [list [timer_name $inst]]
  }
  return {}
}

# ARRIVALS BY REGISTER
# The slow corner's rising arrival at every clock pin named CLK, by
# instance, once for each measurement.
proc register_clock_arrivals {} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name [$pin instance]] $arrival
    }
  }
  return $arrivals
}

proc arrival_figures {arrivals names} {
  set values {}
  foreach name $names {
    if {[dict exists $arrivals $name]} {
      lappend values [dict get $arrivals $name]
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set values [lsort -real $values]
  return [list [llength $values] [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

proc group_median {names} {
  set figures [arrival_figures [register_clock_arrivals] $names]
  if {[llength $figures] == 0} {
    error "clock trunk: a tap group has no register with a clock arrival"
  }
  return [lindex $figures 2]
}

# FANOUT TREE
# A buffer tree over the loads of a net, built bottom up: the loads are
# split into groups by halving the longer side of their box, a buffer stands
# at each group's centroid, and the buffers are grouped again until at most
# node_size remain on the net. Groups are formed by count alone, so the span
# allowed is larger than the strip.
proc fanout_tree {net prefix leaf_size leaf_master node_size node_master} {
  set loads [net_loads $net]
  set span [ord::microns_to_dbu 2000.0]
  set size $leaf_size
  set master $leaf_master
  set level 0
  set count 0
  while {[llength $loads] > $node_size} {
    set next {}
    foreach group [split_sink_group $loads $size $span] {
      lassign [centroid $group] x y
      set buffer [place_buffer "${prefix}_${level}_[llength $next]" $master $x $y $net SIGNAL]
      move_loads $group [output_net $buffer]
      lappend next [$buffer findITerm A]
    }
    incr count [llength $next]
    set loads $next
    set size $node_size
    set master $node_master
    incr level
  }
  return [list $level $count]
}

# ARRIVALS BY AREA
# Every register on clk_cache at the slow corner, by its area of the strip:
# the hub, or the channel nearest it with the bands beside it.
proc report_clock_areas {tag channel_centres channel_width} {
  set block [ord::get_db_block]
  set hub_east [expr {[lindex $channel_centres 0] - $channel_width / 2.0}]
  set by_area [dict create]
  set arrivals [dict create]
  foreach pin [get_pins -quiet [all_registers -clock clk_cache -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$arrival eq "" || [[$inst getMaster] isBlock]} {
      continue
    }
    set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    set area hub
    if {$x >= $hub_east} {
      set nearest 0
      for {set k 1} {$k < [llength $channel_centres]} {incr k} {
        if {abs($x - [lindex $channel_centres $k]) < abs($x - [lindex $channel_centres $nearest])} {
          set nearest $k
        }
      }
      set area "channel $nearest"
    }
    dict set arrivals [$inst getName] $arrival
    dict lappend by_area $area [$inst getName]
  }
  set all {}
  foreach area [lsort [dict keys $by_area]] {
    set names [dict get $by_area $area]
    set all [concat $all $names]
    lassign [arrival_figures $arrivals $names] count low median high
    puts [format "%s: %-9s %5d registers, clock arrival %.1f / %.1f / %.1f ps (min / median / max), spread %.1f ps" \
      $tag $area $count $low $median $high [expr {$high - $low}]]
  }
  lassign [arrival_figures $arrivals $all] count low median high
  puts [format "%s: all       %5d registers, clock arrival %.1f / %.1f / %.1f ps (min / median / max), spread %.1f ps" \
    $tag $count $low $median $high [expr {$high - $low}]]
  return $median
}

# SLICE PINS
# Each slice pin against the registers' median less the slice's insertion.
proc report_slice_pins {tag median insertion} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "slc_slice"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set target [expr {$median - $insertion}]
    puts [format "%s: %s/clk at %.1f ps, target %.1f ps, %+.1f ps" $tag [$inst getName] $arrival $target [expr {$arrival - $target}]]
  }
}

# SLICE VIEW
# The min or max clock tree path arc on the slice's clk pin, rise and fall.
proc view_clock_tree_path {file timing_type} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "cts: no clk pin in $file"
  }
  set end [string first {pin(} $text [expr {$start + 1}]]
  set clock_pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set arc_start [string first "timing_type : $timing_type;" $clock_pin]
  if {$arc_start < 0} {
    error "cts: no $timing_type arc on the clk pin in $file"
  }
  set arc_end [string first "timing()" $clock_pin $arc_start]
  set arc [string range $clock_pin $arc_start [expr {$arc_end < 0 ? "end" : $arc_end}]]
  if {![regexp {cell_rise\(scalar\)[^v]*values\("([-0-9.eE]+)"\)} $arc -> rise] ||
      ![regexp {cell_fall\(scalar\)[^v]*values\("([-0-9.eE]+)"\)} $arc -> fall]} {
    error "cts: no scalar delay in the $timing_type arc of $file"
  }
  return [list $rise $fall]
}

# Channel k is west of u_slice<k>. Returns the channel centres from west to
# east and the channel width.
proc strip_channels {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "slc_slice"} {
      set box [$inst getBBox]
      lappend slices [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  set slices [lsort -real -index 0 $slices]
  set width [expr {[lindex $slices 1 0] - [lindex $slices 0 1]}]
  set centres {}
  foreach slice $slices {
    lappend centres [expr {[lindex $slice 0] - $width / 2.0}]
  }
  return [list $centres $width]
}
