# OVERFLOW BY AREA
# Each congested gcell of the route's report is counted against the area of
# the strip under its centre: the hub, a channel, a band beside a slice or
# the slice itself. Layers are kept apart, so that M6 and M7 over u_slice0
# can be read directly.
set block [ord::get_db_block]
set areas {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_slice"} {
    set box [$inst getBBox]
    lappend areas [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] [$inst getName]]
  }
}
set areas [lsort -real -index 0 $areas]

proc strip_area {x y} {
  global areas
  set previous_east ""
  foreach area $areas {
    lassign $area west east south north name
    if {$x < $west} {
      if {$previous_east eq ""} {
        return hub
      }
      return "channel west of $name"
    }
    if {$x <= $east} {
      if {$y < $south} {
        return "south band of $name"
      }
      if {$y > $north} {
        return "north band of $name"
      }
      return "over $name"
    }
    set previous_east $east
  }
  return "east edge"
}

# The router writes the report only where some gcell is congested.
array set overflow {}
array set gcells {}
if {![file exists $report_dir/congestion_top.rpt]} {
  set empty [open $report_dir/congestion_top.rpt w]
  close $empty
}
set report_file [open $report_dir/congestion_top.rpt r]
set layer_of_entry ""
set entry_overflow 0
while {[gets $report_file line] >= 0} {
  if {[regexp {overflow:\s*(-?[0-9]+)} $line -> value]} {
    set entry_overflow $value
  } elseif {[regexp {bbox = \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) - \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    set key "$layer|[strip_area [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]"
    if {![info exists overflow($key)]} {
      set overflow($key) 0
      set gcells($key) 0
    }
    incr overflow($key) $entry_overflow
    incr gcells($key)
  }
}
close $report_file

set summary [open $report_dir/overflow_top.txt w]
puts $summary [format "%-6s %-28s %8s %8s" layer area gcells overflow]
foreach key [lsort -dictionary [array names overflow]] {
  lassign [split $key |] layer area
  puts $summary [format "%-6s %-28s %8d %8d" $layer $area $gcells($key) $overflow($key)]
}
close $summary
puts "overflow_map: [array size overflow] areas with overflow, table in $report_dir/overflow_top.txt"

# SIGNALS OVER U_SLICE0
# Repeaters split a crossing signal into several nets, so a signal is counted
# where one of its nets spans the vertical line through the slice's centre.
set first [lindex $areas 0]
set centre [ord::microns_to_dbu [expr {([lindex $first 0] + [lindex $first 1]) / 2.0}]]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set west_side 0
  set east_side 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set x [[$inst getBBox] xMin]
    } else {
      set x [lindex [$inst getLocation] 0]
    }
    if {$x < $centre} {
      set west_side 1
    } else {
      set east_side 1
    }
  }
  if {$west_side && $east_side} {
    incr crossing
  }
}
set summary [open $report_dir/overflow_top.txt a]
puts $summary "signals across the centre of [lindex $first 4]: $crossing"
close $summary
puts "overflow_map: $crossing signals cross the centre of [lindex $first 4]"
