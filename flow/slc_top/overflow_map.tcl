# OVERFLOW BY AREA
# Each congested gcell of the route's report is counted against the area of
# the strip under its centre: the hub, a channel, a band beside a slice or
# the slice itself. The report names no layer in this version, only the
# direction, and over a slice M6 is the only horizontal layer left, so the
# horizontal overflow over a slice is M6's.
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

# KIND OF A NET
# The unit of its driver, with the clock nets, the scan chains and the nets
# into a slice's pins apart. Repeaters carry the name of the unit whose net
# they split.
proc crossing_kind {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return "clock"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_* $pin]} {
        return "scan chain"
      }
      if {[$iterm isInputSignal]} {
        return "into [$inst getName] ([regsub {\[[0-9]+\]$} $pin {}])"
      }
    } elseif {$pin eq "SI" || [string match scan_lockup* [$inst getName]]} {
      return "scan chain"
    }
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
    }
  }
  if {$driver eq ""} {
    return "port"
  }
  if {[regexp {^(g_lane\\?\[[0-9]+\\?\]\.u_[a-z_]+|u_[a-z0-9_]+)[./]} $driver -> unit]} {
    return [string map {\\ ""} $unit]
  }
  return "top level"
}

# The router writes the report only where some gcell is congested. Every
# net named in a horizontal gcell over a slice is counted once for that
# slice, by kind, so that the table shows what holds the M6 tracks there.
array set overflow {}
array set gcells {}
array set congested_net {}
if {![file exists $report_dir/congestion_top.rpt]} {
  set empty [open $report_dir/congestion_top.rpt w]
  close $empty
}
set report_file [open $report_dir/congestion_top.rpt r]
set direction ""
set sources {}
set entry_overflow 0
while {[gets $report_file line] >= 0} {
  if {[regexp {violation type: (\S+) congestion} $line -> direction]} {
    set sources {}
  } elseif {[regexp {srcs: (.*)$} $line -> names]} {
    # Split as a string, since list parsing would drop the escapes in the
    # net names.
    set sources [split [string trim [regsub -all {net:} $names {}]]]
  } elseif {[regexp {overflow:\s*(-?[0-9]+)} $line -> value]} {
    set entry_overflow $value
  } elseif {[regexp {bbox = \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) - \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    if {$layer eq "-"} {
      set layer $direction
    }
    set area [strip_area [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    set key "$layer|$area"
    if {![info exists overflow($key)]} {
      set overflow($key) 0
      set gcells($key) 0
    }
    incr overflow($key) $entry_overflow
    incr gcells($key)
    if {$direction eq "Horizontal" && [string match "over *" $area]} {
      foreach name $sources {
        if {$name ne ""} {
          set congested_net($name|[lindex $area 1]) 1
        }
      }
    }
  }
}
close $report_file

set summary [open $report_dir/overflow_top.txt w]
puts $summary [format "%-10s %-28s %8s %8s" direction area gcells overflow]
foreach key [lsort -dictionary [array names overflow]] {
  lassign [split $key |] layer area
  puts $summary [format "%-10s %-28s %8d %8d" $layer $area $gcells($key) $overflow($key)]
}

array set congested {}
foreach key [array names congested_net] {
  lassign [split $key |] name slice
  set net [$block findNet $name]
  set kind [expr {$net eq "NULL" ? "not found" : [crossing_kind $net]}]
  if {![info exists congested($kind|$slice)]} {
    set congested($kind|$slice) 0
  }
  incr congested($kind|$slice)
}
puts $summary "\nnets in the horizontal congested gcells over each slice, by kind"
foreach key [lsort -dictionary [array names congested]] {
  lassign [split $key |] kind slice
  puts $summary [format "%-10s %-36s %8d" $slice $kind $congested($key)]
}
close $summary
puts "overflow_map: [array size overflow] areas with overflow, table in $report_dir/overflow_top.txt"

# SIGNALS OVER EACH SLICE
# Repeaters split a crossing signal into several nets, so a signal is counted
# where one of its nets spans the vertical line through the slice's centre.
set centres {}
foreach area $areas {
  lassign $area west east south north name
  lappend centres [list [ord::microns_to_dbu [expr {($west + $east) / 2.0}]] $name]
}
array set crossing {}
array set crossing_total {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend xs [[$inst getBBox] xMin]
    } else {
      lappend xs [lindex [$inst getLocation] 0]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set kind ""
  foreach item $centres {
    lassign $item centre name
    if {[lindex $xs 0] < $centre && [lindex $xs end] >= $centre} {
      if {$kind eq ""} {
        set kind [crossing_kind $net]
      }
      set key "$kind|$name"
      if {![info exists crossing($key)]} {
        set crossing($key) 0
      }
      incr crossing($key)
      if {![info exists crossing_total($name)]} {
        set crossing_total($name) 0
      }
      incr crossing_total($name)
    }
  }
}

set kinds {}
foreach key [array names crossing] {
  lappend kinds [lindex [split $key |] 0]
}
set summary [open $report_dir/overflow_top.txt a]
puts $summary "\nsignals across the centre of each slice, by driving unit"
set header [format "%-36s" unit]
foreach item $centres {
  append header [format " %9s" [lindex $item 1]]
}
puts $summary $header
foreach kind [lsort -unique -dictionary $kinds] {
  set line [format "%-36s" $kind]
  foreach item $centres {
    set key "$kind|[lindex $item 1]"
    append line [format " %9d" [expr {[info exists crossing($key)] ? $crossing($key) : 0}]]
  }
  puts $summary $line
}
set line [format "%-36s" total]
foreach item $centres {
  set name [lindex $item 1]
  append line [format " %9d" [expr {[info exists crossing_total($name)] ? $crossing_total($name) : 0}]]
  puts "overflow_map: [expr {[info exists crossing_total($name)] ? $crossing_total($name) : 0}] signals cross the centre of $name"
}
puts $summary $line
close $summary
