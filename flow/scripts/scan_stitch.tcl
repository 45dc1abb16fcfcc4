# SETTINGS
if {![info exists ::scan_level]} {
  set ::scan_level [[ord::get_db_block] getName]
}
if {![info exists ::scan_chain_count]} {
  set ::scan_chain_count 8
}
if {![info exists ::scan_report_dir]} {
  set ::scan_report_dir build/$::scan_level
}
if {![info exists ::scan_lockup_cell]} {
  set ::scan_lockup_cell DLLx1_ASAP7_75t_R
}
if {![info exists ::scan_slice_master]} {
  set ::scan_slice_master slc_slice
}
if {![info exists ::scan_slice_chains]} {
  set ::scan_slice_chains build/slc_slice/scan_chains.txt
}
if {![info exists ::scan_output_lockup]} {
  set ::scan_output_lockup 0
}

# PROCEDURES
proc scan_stitch_fail {message} {
  utl::error DFT 902 "scan_stitch: $message"
}

proc scan_stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_stitch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_stitch_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes a net left without loads, and the tie or buffer that drove it.
proc scan_stitch_prune {net} {
  if {[llength [scan_stitch_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [scan_stitch_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match TIE* $master_name]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } elseif {[regexp {^(BUF|HB[0-9])} $master_name]} {
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input_net ne "NULL"} {
      scan_stitch_prune $input_net
    }
  }
}

# Moves an input pin or an output port onto the net of the chain.
proc scan_stitch_connect {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    if {[$old getId] == [$net getId]} {
      return
    }
    $term disconnect
    scan_stitch_prune $old
  }
  $term connect $net
}

proc scan_stitch_output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Orders points {x y item} along columns, alternating up and down, from
# west to east or back. The column width balances the vertical sweeps
# against the zigzag inside a column.
proc scan_stitch_snake {points direction dbu} {
  if {[llength $points] < 2} {
    return $points
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column [expr {max($dbu, int(sqrt(3.0 * $width * $height / [llength $points])))}]
  set xmin [tcl::mathfunc::min {*}$xs]
  set columns [dict create]
  foreach point $points {
    dict lappend columns [expr {([lindex $point 0] - $xmin) / $column}] $point
  }
  set order [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set order [lreverse $order]
  }
  set result {}
  set upward 1
  foreach key $order {
    set members [lsort -integer -index 1 [dict get $columns $key]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend result {*}$members
    set upward [expr {!$upward}]
  }
  return $result
}

# Walks a clock net back through clock gates and buffers to its root.
proc scan_stitch_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [scan_stitch_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB[0-9])} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
  return $net
}

proc scan_stitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set chains $::scan_chain_count

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    scan_stitch_fail "[$inst getName] is not placed"
  }
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net ne "NULL"} {
    set driver [scan_stitch_driver $si_net]
    if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      scan_stitch_fail "SI of [$inst getName] is not tied low; is the design stitched already?"
    }
  }
  lappend flops [list {*}[scan_stitch_center [$inst getBBox]] $inst]
}
if {[llength $flops] < $chains} {
  scan_stitch_fail "[llength $flops] scan flops for $chains chains"
}

# PORTS
set ports {}
for {set i 0} {$i < $chains} {incr i} {
  foreach kind {scan_in scan_out} {
    set bterm [$block findBTerm "$kind\[$i\]"]
    if {$bterm eq "NULL"} {
      scan_stitch_fail "port $kind\[$i\] not found"
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      set point [list [$die xMin] [expr {([$die yMin] + [$die yMax]) / 2}]]
    } else {
      set point [scan_stitch_center [$bterm getBBox]]
    }
    dict set ports $kind $i term $bterm
    dict set ports $kind $i point $point
  }
}

set slices {}
if {$::scan_level eq "slc_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::scan_slice_master} {
      lappend slices $inst
    }
  }
  set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
  if {[llength $slices] == 0} {
    scan_stitch_fail "no instance of $::scan_slice_master"
  }
}

# SLICE PARITIES
set slice_rows [dict create]
if {$::scan_level eq "slc_top"} {
  if {![file readable $::scan_slice_chains]} {
    scan_stitch_fail "cannot read the slice chain report $::scan_slice_chains"
  }
  set handle [open $::scan_slice_chains]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set header [lindex $lines 0]
  foreach line [lrange $lines 1 end] {
    set row [dict create]
    foreach key $header value [regexp -all -inline {\S+} $line] {
      dict set row $key $value
    }
    dict set slice_rows [dict get $row chain] $row
  }
  for {set i 0} {$i < $chains} {incr i} {
    if {![dict exists $slice_rows $i]} {
      scan_stitch_fail "slice chain $i is missing from $::scan_slice_chains"
    }
  }
}

# PARTITION
# Stripes by height, the lowest to the chain whose ports sit lowest. At the
# top the slices' own chain lengths count too, so that whole chains come out
# within one flop of each other.
set flops [lsort -integer -index 0 $flops]
set flops [lsort -integer -index 1 $flops]
set chain_order {}
for {set i 0} {$i < $chains} {incr i} {
  set in_y [lindex [dict get $ports scan_in $i point] 1]
  set out_y [lindex [dict get $ports scan_out $i point] 1]
  lappend chain_order [list $i [expr {($in_y + $out_y) / 2}]]
}
set chain_order [lsort -integer -index 1 $chain_order]
set carried [dict create]
for {set i 0} {$i < $chains} {incr i} {
  dict set carried $i 0
  if {$::scan_level eq "slc_top"} {
    dict set carried $i [expr {[llength $slices] * [dict get $slice_rows $i length]}]
  }
}
set lengths [dict create]
for {set i 0} {$i < $chains} {incr i} {
  dict set lengths $i 0
}
foreach flop $flops {
  set shortest 0
  for {set i 1} {$i < $chains} {incr i} {
    if {[dict get $lengths $i] + [dict get $carried $i] < [dict get $lengths $shortest] + [dict get $carried $shortest]} {
      set shortest $i
    }
  }
  dict incr lengths $shortest
}
set start 0
set members [dict create]
for {set j 0} {$j < $chains} {incr j} {
  set i [lindex $chain_order $j 0]
  set length [dict get $lengths $i]
  if {$length == 0} {
    scan_stitch_fail "chain $i gets no flop of this level"
  }
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # The slice chain turns back to its ports on the west edge. The top's
  # own segment runs east, toward slice 0.
  if {$::scan_level eq "slc_top"} {
    set ordered [scan_stitch_snake $stripe east $dbu]
  } else {
    set half [expr {($length + 1) / 2}]
    set lower [lrange $stripe 0 [expr {$half - 1}]]
    set upper [lrange $stripe $half end]
    if {[lindex [dict get $ports scan_in $i point] 1] <= [lindex [dict get $ports scan_out $i point] 1]} {
      set ordered [concat [scan_stitch_snake $lower east $dbu] [scan_stitch_snake $upper west $dbu]]
    } else {
      set ordered [concat [scan_stitch_snake $upper east $dbu] [scan_stitch_snake $lower west $dbu]]
    }
  }
  dict set members $i $ordered
}

# STITCH
set lockup_master [$db findMaster $::scan_lockup_cell]
if {$::scan_level eq "slc_top" && $lockup_master eq "NULL"} {
  scan_stitch_fail "lockup cell $::scan_lockup_cell not found"
}
set rows {}
set total_wire 0
set lockups 0
for {set i 0} {$i < $chains} {incr i} {
  set ordered [dict get $members $i]

  # scan_in, through an input buffer if the port has one
  set in_term [dict get $ports scan_in $i term]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$i\]"]
    $in_term connect $net
  }
  set loads [scan_stitch_loads $net]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB[0-9])} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [scan_stitch_output_net $block [[[lindex $loads 0] getInst] findITerm Y] "scan_in_buffered\[$i\]"]
  }
  set point [dict get $ports scan_in $i point]
  set wire 0
  foreach entry $ordered {
    set inst [lindex $entry 2]
    scan_stitch_connect [$inst findITerm SI] $net
    incr wire [scan_stitch_distance $point $entry]
    set point [lrange $entry 0 1]
    set net [scan_stitch_output_net $block [$inst findITerm QN] "[$inst getName]_scan_q"]
  }
  set segment [llength $ordered]
  set parity [expr {$segment % 2}]
  set length $segment
  set chain_lockups 0
  set last [[lindex $ordered end 2] getName]

  # Slices, with a lockup latch on the launching clock at each slot
  # crossing, placed in the channel west of the receiving slice.
  if {$::scan_level eq "slc_top"} {
    # The hub side of slice 0 has no slice edge, so that channel is taken
    # as wide as the one between slices 0 and 1.
    set launch_clock [scan_stitch_clock_root [[[lindex $ordered end 2] findITerm CLK] getNet]]
    set first_box [[lindex $slices 0] getBBox]
    set gap [expr {10 * $dbu}]
    if {[llength $slices] > 1} {
      set gap [expr {[[[lindex $slices 1] getBBox] xMin] - [$first_box xMax]}]
    }
    set west_edge [expr {[$first_box xMin] - $gap}]
    set k 0
    foreach slice $slices {
      set slice_box [$slice getBBox]
      set sink [$slice findITerm "scan_in\[$i\]"]
      set sink_point [scan_stitch_center [$sink getBBox]]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${i}_$k"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $launch_clock
      set latch_net [odb::dbNet_create $block "scan_lockup_${i}_${k}_q"]
      [$latch findITerm Q] connect $latch_net
      set channel_x [expr {($west_edge + [$slice_box xMin]) / 2}]
      $latch setLocation [expr {$channel_x - [[$latch getMaster] getWidth] / 2}] [lindex $sink_point 1]
      $latch setPlacementStatus PLACED
      incr wire [scan_stitch_distance $point [list $channel_x [lindex $sink_point 1]]]
      incr wire [scan_stitch_distance [list $channel_x [lindex $sink_point 1]] $sink_point]
      scan_stitch_connect $sink $latch_net
      incr chain_lockups

      set source [$slice findITerm "scan_out\[$i\]"]
      set net [scan_stitch_output_net $block $source "[$slice getName]_scan_out_$i"]
      set extra [lmap term [scan_stitch_loads $net] {$term getName}]
      if {[llength $extra] > 0} {
        scan_stitch_fail "[$slice getName]/scan_out\[$i\] already drives [join $extra {, }]"
      }
      set point [scan_stitch_center [$source getBBox]]
      set launch_clock [[$slice findITerm clk] getNet]
      set west_edge [$slice_box xMax]
      set row [dict get $slice_rows $i]
      incr length [dict get $row length]
      set parity [expr {($parity + [dict get $row parity]) % 2}]
      set last "[$slice getName]/[dict get $row last]"
      incr k
    }
    if {$::scan_output_lockup} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${i}_$k"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $launch_clock
      set net [odb::dbNet_create $block "scan_lockup_${i}_${k}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}$point
      $latch setPlacementStatus PLACED
      incr chain_lockups
    }
    incr lockups $chain_lockups
  }

  # scan_out, through the output buffer if the port has one
  set out_term [dict get $ports scan_out $i term]
  set target $out_term
  set out_net [$out_term getNet]
  if {$out_net ne "NULL"} {
    set driver [scan_stitch_driver $out_net]
    if {$driver ne "" && [regexp {^(BUF|HB[0-9])} [[[$driver getInst] getMaster] getName]]} {
      set target [[$driver getInst] findITerm A]
    }
  }
  scan_stitch_connect $target $net
  incr wire [scan_stitch_distance $point [dict get $ports scan_out $i point]]

  set wire_um [expr {double($wire) / $dbu}]
  set total_wire [expr {$total_wire + $wire_um}]
  lappend rows [list $i $length $segment $chain_lockups [[lindex $ordered 0 2] getName] $last $parity [format %.1f $wire_um]]
}

# REPORT
file mkdir $::scan_report_dir
set report_file [file join $::scan_report_dir scan_chains.txt]
set handle [open $report_file w]
puts $handle "chain length segment lockups first last parity wire_um"
foreach row $rows {
  puts $handle [join $row " "]
}
close $handle

# Flop order of this level, from scan_in, for the capture simulation
set handle [open [file join $::scan_report_dir scan_chain_order.txt] w]
puts $handle "chain position instance"
for {set i 0} {$i < $chains} {incr i} {
  set position 0
  foreach entry [dict get $members $i] {
    puts $handle "$i $position [[lindex $entry 2] getName]"
    incr position
  }
}
close $handle

set lengths [lmap row $rows {lindex $row 2}]
set parities [join [lmap row $rows {lindex $row 6}] ""]
puts [format "scan_stitch: %s %d chains of %d to %d own flops, %d lockup latches, parities %s, %.0f um of chain wire, report %s" \
  $::scan_level $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups $parities $total_wire $report_file]
