# CLOCK GATE SPLITTING
# A gate that drives hundreds of registers across the block gets three or
# four buffer levels below it, and its registers then arrive far later than
# the free ones. Each gate is therefore cloned before the tree is built, one
# clone for every group of at most max_sinks registers within max_span um
# (half perimeter), grouped by location through halving the longer side of
# their bounding box. Clones share the gate's clock, enable and test-enable
# nets. Every gate and clone stands at its group's centre, because the router
# takes these short nets on M2 and M3, at about twice the resistance that the
# tree's estimate assumes, and a gate left where placement put it was up to
# 66 ps from its registers on global-route parasitics (slice route 5, run 17).
# Every gate takes gate_master, strong enough to drive its group directly.

proc sink_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc split_sink_group {sinks max_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $max_sinks && $span <= $max_span)} {
    return [list $sinks]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [sink_location $sink] $axis] $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set groups {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
    set members {}
    foreach item $part {
      lappend members [lindex $item 1]
    }
    lappend groups {*}[split_sink_group $members $max_sinks $max_span]
  }
  return $groups
}

proc split_clock_gates {max_sinks max_span_um gate_master} {
  set block [ord::get_db_block]
  set max_span [ord::microns_to_dbu $max_span_um]
  set master [[ord::get_db] findMaster $gate_master]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
      }
    }
    $gate swapMaster $master
    if {[llength $sinks] == 0} {
      continue
    }

    set groups [split_sink_group $sinks $max_sinks $max_span]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block $master "[$gate getName]_split$index"]
        foreach pin {CLK ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_split$index"]
        $net setSigType CLOCK
        [$target findITerm GCLK] connect $net
        foreach sink $group {
          $sink disconnect
          $sink connect $net
        }
        incr clones
      }

      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign [sink_location $sink] x y
        incr sum_x $x
        incr sum_y $y
      }
      $target setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $target setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates: [llength $gates] gates, $clones clones for groups of at most $max_sinks registers within $max_span_um um"
}
