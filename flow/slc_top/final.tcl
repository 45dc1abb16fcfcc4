source flow/scripts/common.tcl
source flow/slc_slice/backend.tcl
source flow/slc_top/open_backend.tcl
set block_dir $::env(SLICE_VIEW_DIR)

open_top_backend_stage
set stage [file rootname $::env(OUTPUT)]
set block [ord::get_db_block]

# SUPPLY OF THE HELD CELLS
# global_connect skips every cell marked untouchable (ODB-0383). The tree
# repair stage connects its held cells, but a database routed from an older
# tree may still hold cells with their supply pins on no net, so the last
# connection here releases them too and holds them again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

# FILL
# The rows were filled before detailed routing; this only checks them and
# connects every cell, the held ones too, to VDD and VSS.
fill_rows
check_placement -verbose
foreach inst $held {
  $inst setDoNotTouch 1
}
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
puts "final: [llength $held] held cells released for the supply connection, $unpowered supply pins on no net"
if {$unpowered > 0} {
  puts stderr "final: $unpowered supply pins are on no net"
  exit 1
}

# HAND-OFF ABSTRACT
# The top is placed and routed on the slice's routing view, whose abstract
# has no M5, V5 or M6 obstructions: the top's own blockages stand in for
# them (route_view.tcl, pdn.tcl). The final database gets the hand-off
# abstract's shapes back: M5 and V5 over the whole macro, and M6 on the
# strap rows that route_view.tcl listed.
set master [[ord::get_db] findMaster slc_slice]
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] in {M5 V5 M6}} {
    puts stderr "final: the slice's abstract already has an obstruction on [[$box getTechLayer] getName]"
    exit 1
  }
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
foreach layer {M5 V5} {
  odb::dbBox_create $master [$tech findLayer $layer] 0 0 [$master getWidth] [$master getHeight]
}
set rows [open $block_dir/slc_slice_m6.txt]
set straps 0
foreach line [split [string trim [read $rows]] "\n"] {
  lassign $line x0 y0 x1 y1
  odb::dbBox_create $master [$tech findLayer M6] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  incr straps
}
close $rows
if {$straps == 0} {
  puts stderr "final: no M6 strap row in $block_dir/slc_slice_m6.txt"
  exit 1
}
puts "final: hand-off obstructions restored in the slice's abstract: M5, V5 and $straps M6 strap rows"

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_def $stage.def
write_stage

set_upper_layer_rc
extract_routed_parasitics $stage.spef
report_backend_summary final
