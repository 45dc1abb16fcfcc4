source flow/scripts/common.tcl

# One corner a session, so that each view gets its own corner's
# clock-to-output. The constraints are read without driving cells, since
# write_timing_model would count the clock port's driver into every arc.
set ::clock_tree_built 1
open_stage

# The timer sees extracted parasitics only once they are read back.
set views [file dirname $::env(OUTPUT)]
file mkdir $views
set spef $views/${level}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_parasitic_annotation
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
report_worst_slack -max
report_worst_slack -min

# NETLIST AND PARASITICS
if {$corner eq "slow"} {
  write_verilog $views/$level.v
  file copy -force $spef $views/$level.spef
}

# ABSTRACT
# The block routes on M2 to M5, so those layers and their vias are blocked
# over the whole die. M6 shows only the supply straps, which leaves the tracks
# between them to the top.
if {$corner eq "slow"} {
  set abstract $views/$level.lef
  write_abstract_lef $abstract

  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set blocked ""
  foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5} {
    append blocked "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
  }

  set file [open $abstract]
  set text [read $file]
  close $file
  if {![regexp -indices {\n  OBS\n} $text obs_start] || ![regexp -indices "\n  END\nEND $level" $text obs_end]} {
    error "write_routed_views: no obstruction section in $abstract"
  }
  set obstructions [string range $text [lindex $obs_start 1] [lindex $obs_end 0]]
  if {![regexp {    LAYER M6 ;\n(( +RECT [^\n]*\n)+)} $obstructions -> straps]} {
    error "write_routed_views: no M6 straps among the obstructions of $abstract"
  }
  set text [string replace $text [lindex $obs_start 1] [lindex $obs_end 0] "\n${blocked}    LAYER M6 ;\n$straps"]

  set file [open $abstract w]
  puts -nonewline $file $text
  close $file
}

set done [open $::env(OUTPUT) w]
puts $done "$level routed views at $corner"
close $done
