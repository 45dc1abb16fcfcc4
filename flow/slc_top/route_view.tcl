# ABSTRACT
set input [open $::env(INPUT)]
set lines [split [read $input] "\n"]
close $input

set width ""
set height ""
set in_obs 0
set layer ""
set removed {}
set kept {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "SIZE"} {
    set width [lindex $words 1]
    set height [lindex $words 3]
  } elseif {$keyword eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $keyword eq "END"} {
    set in_obs 0
    set layer ""
  } elseif {$in_obs && $keyword eq "LAYER"} {
    set layer [lindex $words 1]
  }
  if {$in_obs && $layer in {M5 V5 M6}} {
    if {$keyword eq "RECT"} {
      lappend removed [list $layer {*}[lrange $words 1 4]]
    }
    continue
  }
  lappend kept $line
}

# REMOVED SHAPES
# The top's M5 blockage over each slice instance stands in for these shapes,
# so each layer must have one shape over the whole macro and nothing else.
if {$width eq ""} {
  puts stderr "route_view: no SIZE in $::env(INPUT)"
  exit 1
}
foreach layer {M5 V5} {
  set shapes [lsearch -all -inline -index 0 $removed $layer]
  if {[llength $shapes] != 1} {
    puts stderr "route_view: $layer has [llength $shapes] obstruction shapes, one over the whole macro is expected"
    exit 1
  }
  lassign [lindex $shapes 0] name x0 y0 x1 y1
  if {$x0 != 0 || $y0 != 0 || $x1 != $width || $y1 != $height} {
    puts stderr "route_view: $layer obstruction $x0 $y0 $x1 $y1 does not cover the macro (0 0 $width $height)"
    exit 1
  }
}

# M6 STRAP OBSTRUCTIONS
# The global router also gives M7 no capacity across a row where M6 is
# obstructed in the abstract: on the placed strip of top placement 18 a
# route with the abstract's M6 obstructions overflowed 41,810 (26,044 on
# M7, almost all of it in capacity-free gcells along the slices' strap
# rows), and the same route with those rows as routing blockages of the
# top's own overflowed 17,952 (3,460 on M7). The strap rows are therefore
# written to M6_OUTPUT, one rectangle in microns a line, and the PDN stage
# blocks M6 over them at each slice instance. The M6 supply pins stay.
set straps [lsearch -all -inline -index 0 $removed M6]
if {[llength $straps] == 0} {
  puts stderr "route_view: no M6 obstruction in $::env(INPUT), the strap rows are expected"
  exit 1
}
set rows [open $::env(M6_OUTPUT) w]
foreach shape $straps {
  lassign $shape name x0 y0 x1 y1
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
    puts stderr "route_view: M6 obstruction $x0 $y0 $x1 $y1 lies outside the macro (0 0 $width $height)"
    exit 1
  }
  puts $rows "$x0 $y0 $x1 $y1"
}
close $rows

set output [open $::env(OUTPUT) w]
puts -nonewline $output [join $kept "\n"]
close $output
puts "route_view: M5 and V5 obstructions of $width x $height um and [llength $straps] M6 strap rows left out of $::env(OUTPUT)"
