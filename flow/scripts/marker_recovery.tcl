source flow/scripts/common.tcl
source flow/$level/backend.tcl

# MARKER RECOVERY
# One more round for markers that the detailed route stage left at macro
# pins, on the database that it kept beside its report. The pin gets a BUFx2
# of its own, 2 um outside the macro's pin edge, on a new net that the global
# router routes incrementally, and the detailed router then connects both
# nets again. In slice route 8 a tag SRAM's write-data pin was reached from
# M5 over the macro's pin column by a via whose M4 enclosure entered the
# macro, and the same route came back when that net, or every net within a
# micron of the markers, was routed again from the old guides. The buffer's
# short net reaches the pin along its M4 track. Any other marker, or one
# left after this round, fails the stage, after the database is kept beside
# the report.
open_backend_stage 1
set stage [file rootname $::env(OUTPUT)]
read_guides $::env(GUIDES)
set first_report $::env(MARKER_REPORT)

proc marker_boxes {report} {
  set number {([-0-9.]+)}
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline "bbox = \\($number, $number\\) - \\($number, $number\\)" $report] {
    lappend boxes [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  }
  return $boxes
}

# Macro pins of the markers' nets that lie within 0.1 um of a marker.
proc marker_macro_pins {report boxes} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 0.1]
  set pins {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set pin [$iterm getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$pin xMax] >= $x0 - $reach && [$pin xMin] <= $x1 + $reach
            && [$pin yMax] >= $y0 - $reach && [$pin yMin] <= $y1 + $reach
            && [lsearch -exact $pins $iterm] < 0} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

set file [open $first_report]
set report [read $file]
close $file
set boxes [marker_boxes $report]
set markers [llength $boxes]
if {$markers == 0} {
  error "marker recovery: no marker in $first_report"
}
set pins [marker_macro_pins $report $boxes]
if {[llength $pins] == 0} {
  error "marker recovery: $markers markers, none at a macro pin, see $first_report"
}

# Only the new buffers move: every cell placed so far keeps its wires, so it
# is locked until the buffers are legalized. The resizer gives a buffer's
# name a number of its own, so the buffers are told apart by being
# unlocked, not by name.
remove_fillers
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set index 0
foreach iterm $pins {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {abs([$pin xMax] - [$macro xMax]) < abs([$pin xMin] - [$macro xMin])} {
    set x [expr {[$macro xMax] + [ord::microns_to_dbu 2.0]}]
  } else {
    set x [expr {[$macro xMin] - [ord::microns_to_dbu 2.0]}]
  }
  set net [$iterm getNet]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -load_pins [list [string map {\\ ""} $pin_name]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name "marker_buffer_$index" -net_name "marker_buffer_${index}_net"
  puts [format "marker recovery: marker_buffer_%d for %s at %.3f %.3f um" $index $pin_name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr index
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
fill_rows
global_route -end_incremental

detailed_route -output_drc $stage.drc.rpt -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "marker recovery: $markers markers after the round"
if {$markers > 0} {
  write_db $stage.recovery_markers.odb
  error "marker recovery: $markers markers remain, see $stage.drc.rpt"
}

# The database is written before extraction, which drops the router's
# patches.
write_stage

extract_routed_parasitics $stage.spef
report_backend_summary detail_route
