# RUN 38: THE MARGIN'S M4 BLOCKAGE ON A ROUTED DATABASE
# Run 38 of the slice (commit ca2ca96 with SLICE_WAY_SELECTS=strip) was built
# with the margin under the macro row blocked on M4 up to the macros' south
# edge, and its detailed route kept twelve M4 spacing markers against that
# blockage, one at the lowest read data pin of each data, check and tag
# macro, and one short at a data macro's write data pin. The marker recovery
# stopped with DRT-1231 on a pin that it had not touched. The grid script now
# stops the M4 blockage 0.1 um short of the macros (flow/slc_slice/pdn.tcl,
# commit 36efc79). This script gives run 38's database the same M4 blockage,
# destroys the wires of every net named in the detailed route's first marker
# report, and routes again in detail from the global route's guides. It is
# not part of the flow; it ran once, on run 38's kept database:
#
#   LEVEL=slc_slice INPUT=build/slc_slice/11_detail_route.markers.odb \
#   OUTPUT=build/slc_slice/11_detail_route.odb GUIDES=build/slc_slice/10_global_route.guide \
#   MARKER_REPORT=build/slc_slice/11_detail_route.first.drc.rpt SDC_FILE=constraints/slc_slice.sdc \
#   FLOW_TEST_PINS_FREE=1 SIGNOFF_MODE=func SLICE_WAY_SELECTS=strip FLOW_DONT_USE="..." \
#   EXTRA_PINS="..." openroad -threads 6 -exit flow/eco/run38_margin_m4.tcl
#
# EXTRA_PINS names the pins, as instance/pin with the instance's name as the
# database spells it, whose nets are routed again as well.
source flow/scripts/common.tcl
source flow/$level/backend.tcl

open_backend_stage 1
set stage [file rootname $::env(OUTPUT)]
read_guides $::env(GUIDES)

set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set gap [ord::microns_to_dbu 0.1]
set changed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m4 && [$box yMin] == 0} {
    lassign [list [$box xMin] [$box xMax] [$box yMax]] x0 x1 y1
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $m4 $x0 0 $x1 [expr {$y1 - $gap}]
    puts [format "margin: M4 blockage from %.3f to %.3f um, top %.3f um (was %.3f)" [ord::dbu_to_microns $x0] \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns [expr {$y1 - $gap}]] [ord::dbu_to_microns $y1]]
    incr changed
  }
}
if {$changed != 1} {
  error "margin: expected one M4 blockage under the row, found $changed"
}

set file [open $::env(MARKER_REPORT)]
set report [read $file]
close $file
set nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $nets} {
    continue
  }
  lappend nets $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $nets] == 0} {
  error "margin: no signal net in $::env(MARKER_REPORT)"
}
# Pins that the router found without an access point (DRT-1231) in an earlier
# try of this script: their nets are routed again too.
if {[info exists ::env(EXTRA_PINS)]} {
  foreach name [split [string trim $::env(EXTRA_PINS)] " "] {
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set pin_name [string range $name [expr {[string last / $name] + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "margin: no pin $name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "margin: [$net getName] of $name routed again"
    }
  }
}
puts "margin: [llength $nets] nets routed again"

detailed_route -output_drc $stage.drc.rpt -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "margin: $markers markers after the round"
if {$markers > 0} {
  write_db $stage.margin_markers.odb
  error "margin: $markers markers remain, see $stage.drc.rpt"
}
write_stage
extract_routed_parasitics $stage.spef
report_backend_summary detail_route
