source flow/scripts/common.tcl
source flow/slc_slice/backend.tcl
source flow/slc_top/region_fill.tcl
source flow/scripts/clock_gates.tcl
source flow/scripts/sram_clocks.tcl
set block_dir $::env(SLICE_VIEW_DIR)

# LIBRARIES
# Slow and fast corner in one session, the slice by its view of each corner.
set ::clock_tree_built 0
read_db $::env(INPUT)
read_backend_libraries
foreach corner $backend_corners {
  read_liberty -corner $corner $block_dir/slc_slice_$corner.lib
}
read_constraints
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set block [ord::get_db_block]

# Cells over a slice have no row, so every legalization first settles them
# in the bands and lets the regions take in the cells on their rows.
proc legalize_top {} {
  settle_cells 0.9 $::hub_pattern
  adopt_cells_into_regions
  detailed_placement
}

# SLICE INSERTION DELAY
# The slice's clock pin carries the delay from the pin to its registers as
# the view's min and max clock tree path arcs. The tree builder would take
# the mean of the max rise and fall arcs, but a view whose earliest register
# is clocked at the pin itself (a min arc of zero) has no tree. Its setup,
# hold and clock-to-output arcs then count from the pin, so the slice is
# balanced as a register at its pin.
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

foreach corner $backend_corners {
  lassign [view_clock_tree_path $block_dir/slc_slice_$corner.lib min_clock_tree_path] min_rise min_fall
  lassign [view_clock_tree_path $block_dir/slc_slice_$corner.lib max_clock_tree_path] max_rise max_fall
  if {min($min_rise, $min_fall) <= 0.0} {
    set slice_insertion($corner) 0.0
  } else {
    set slice_insertion($corner) [expr {($max_rise + $max_fall) / 2.0}]
  }
  puts [format "cts: slice view %s: clock tree path min %.1f/%.1f ps, max %.1f/%.1f ps (rise/fall), insertion %.1f ps" \
    $corner $min_rise $min_fall $max_rise $max_fall $slice_insertion($corner)]
}

# CLOCK GATES
# As in the slice, each gate is split into ICGx3 clones of at most 16
# registers, which drive their groups without a tree of their own.
split_clock_gates 16 ICGx3_ASAP7_75t_L
legalize_top

# New clock buffers, each beside its load, with a clock net of its own.
proc add_clock_buffer {iterm name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# TREE NETS
# Every clock reaches its registers through a clock mux in the hub: the hub's
# own registers and the register files through u_hub_clock_mux, the AHB side
# through u_fabric_clock_mux, and each slice's clock pin and the lockup latches
# behind its chain through its own mux. The mux outputs carry clk_cache or
# clk_fabric in func and the slot clocks in test, so these trees serve both.
# The slot clocks are generated on the slot cells' outputs, never on the
# muxes, since two generated clocks on one pin stop the builder (CTS-0114).
# The ring and its slot cells stand beside the muxes, so the test clock and
# the slot nets up to the muxes stay a few microns long and get no tree.
#
# Left free, the muxes were cloned into the lanes during the tree step, with
# clk_cache buffered out to the clones through up to 1.3 mm of repeaters
# ahead of each tree. The muxes and their select inverters are therefore
# held in place and left untouched.
set tree_nets {}
set muxes [dict create]
foreach inst [$block getInsts] {
  if {[string match *_clock_mux.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [string map {\\ ""} [$inst getName]]]
  }
  if {[string match *_clock_mux.u_mux [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
    dict set muxes [$inst getName] $inst
  }
}
if {[llength $tree_nets] != 6} {
  error "cts: expected six clock muxes, found [llength $tree_nets]"
}
puts "cts: tree nets $tree_nets"

# TREE
# BUFx4 to BUFx12 on M4 to M7, with the slow corner's M5 estimate from the
# constraints. The builder's own insertion delay is switched off, because it
# would read the placed view's unbuffered clock net as a tree. The slices are
# balanced below instead. No non-default rule and no dummy load, for the
# reasons given in the slice's tree stage (ODB-0445, CTS-0118).
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L -clk_nets $tree_nets \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load -no_insertion_delay
legalize_top

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Buffers that settling moved off a slice can leave long clock wires behind.
repair_clock_nets
legalize_top
estimate_parasitics -placement
write_db [file rootname $::env(OUTPUT)].tree.odb

# REGISTER FILE CLOCKS
# Each register file clock pin gets a BUFx8 beside it, whose input climbs
# the register tree until the pin arrives 50 ps before the registers' median,
# so that the macros' 50 ps input hold needs no buffers.
set regfile_target [expr {[median_register_arrival] - 50.0}]
set regfile_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    foreach pin {wclk rclk} {
      set clock [$inst findITerm $pin]
      lassign [$clock getAvgXY] found x y
      set x [expr {[[$inst getBBox] xMin] - [ord::microns_to_dbu 3.0]}]
      set name "regfile_clock_[llength $regfile_buffers]"
      lappend regfile_buffers [list [add_clock_buffer $clock $name BUFx8_ASAP7_75t_L $x $y] "[$inst getName]/$pin"]
    }
  }
}
legalize_top
estimate_parasitics -placement

foreach item $regfile_buffers {
  lassign $item buffer pin_name
  lassign [climb_tree [$buffer findITerm A] [list clock_pin_arrival $pin_name] $regfile_target] start arrival steps
  puts [format "cts: %s from %.1f to %.1f ps, %d levels up, target %.1f ps" $pin_name $start $arrival $steps $regfile_target]
}
puts "cts: [remove_unloaded_tree_buffers] tree buffers removed"
legalize_top
estimate_parasitics -placement

# SLICE CLOCK PINS
# The builder takes the slice pin as one sink among the lockup latches and
# skips slice 3's net, which has no latch, so the net repair above buffers
# its wire. The placed view gives
# the slice's clock pin the whole unbuffered clock net of the slice (828 fF),
# so each pin gets a BUFx24 of its own beside it. Every slice pin should
# arrive at the registers' median less the slice's insertion delay. The
# slices cannot be made earlier than their repeated wire allows, so the hub's
# tree is first delayed at its root by BUFx12 stages until the latest slice
# fits, and each earlier slice then gets BUFx12 stages at the root of its own
# net until it lies within half a stage of its target. The stages stand at
# the mux output and take over all of its loads, so that everything behind
# the mux is delayed with it, the lockup latches of a slice's chain too.
proc add_delay_stages {driver prefix count} {
  set block [ord::get_db_block]
  lassign [[$driver getInst] getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set name "${prefix}_delay[incr ::delay_stages]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    set net [$driver getNet]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
set delay_stages 0

set slice_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_slice"} {
    set clock [$inst findITerm clk]
    lassign [$clock getAvgXY] found x y
    set x [expr {[[$inst getBBox] xMin] - [ord::microns_to_dbu 1.5]}]
    lappend slice_buffers [list [add_clock_buffer $clock "slice_clock_[$inst getName]" BUFx24_ASAP7_75t_L $x $y] "[$inst getName]/clk"]
  }
}
legalize_top
estimate_parasitics -placement

# DELAY STAGES
# Stages go in by batches, each sized from the delay per stage of the batch
# before. The first guess of 30 ps is above the 23 ps that a BUFx12 stage
# adds, because the first stage also unloads the weak mux and adds less, and
# an early batch should fall short rather than overshoot.
proc delay_until {driver prefix measure target} {
  set step 30.0
  set arrival [{*}$measure]
  set stages 0
  while {$target - $arrival > $step / 2.0 && $stages < 120} {
    set count [expr {max(1, int(floor(($target - $arrival) / $step + 0.5)))}]
    add_delay_stages $driver $prefix $count
    estimate_parasitics -placement
    set moved [{*}$measure]
    incr stages $count
    if {$moved <= $arrival} {
      break
    }
    set step [expr {($moved - $arrival) / $count}]
    set arrival $moved
  }
  return [list $arrival $stages]
}

# HUB ROOT DELAY
proc latest_slice_need {slice_buffers insertion} {
  set latest ""
  foreach item $slice_buffers {
    set need [expr {[clock_pin_arrival [lindex $item 1]] + $insertion}]
    if {$latest eq "" || $need > $latest} {
      set latest $need
    }
  }
  return $latest
}
set hub_mux [[dict get $muxes u_hub_clock_mux.u_mux] findITerm Y]
set median [median_register_arrival]
set need [latest_slice_need $slice_buffers $slice_insertion(slow)]
lassign [delay_until $hub_mux u_hub_clock_mux median_register_arrival $need] arrival stages
puts [format "cts: register median from %.1f to %.1f ps, %d delay stages, latest slice needs %.1f ps" \
  $median $arrival $stages $need]
legalize_top
estimate_parasitics -placement

# SLICE DELAY
set slice_target [expr {[median_register_arrival] - $slice_insertion(slow)}]
foreach item $slice_buffers {
  lassign $item buffer pin_name
  set slice [lindex [split $pin_name /] 0]
  set mux [[dict get $muxes ${slice}_clock_mux.u_mux] findITerm Y]
  set start [clock_pin_arrival $pin_name]
  lassign [delay_until $mux ${slice}_clock_mux [list clock_pin_arrival $pin_name] $slice_target] arrival stages
  puts [format "cts: %s from %.1f to %.1f ps, %d delay stages, target %.1f ps" \
    $pin_name $start $arrival $stages $slice_target]
}
legalize_top
estimate_parasitics -placement

# TREE REPORTS
# The constraints are read again, so that the port budgets count from the
# mean arrival of the balanced tree.
read_constraints
estimate_parasitics -placement
write_db [file rootname $::env(OUTPUT)].balanced.odb
set report_dir [file dirname $::env(OUTPUT)]/reports
file mkdir $report_dir
set report $report_dir/cts_clocks.txt
report_clock_latency > $report
report_clock_latency -include_internal_latency -clocks clk_cache >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
report_backend_summary tree

# TIMING REPAIR
# Setup at SS, then hold at both corners with the slice's 15 ps margin, since
# flat timing reads hold 4 to 6 ps worse than a level alone. The top's limit
# is 8% of its cell area against the slice's 10%, so the repair's count cap
# is the slice's 15% scaled to 12%. A repair that reaches it is reported.
repair_timing -setup -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 12} message]} {
  puts "cts: hold repair stopped: $message"
}
legalize_top
check_placement -verbose
global_connect
estimate_parasitics -placement

# TIMING REPORTS
# Insertion delay and skew of every clock, the worst setup and hold path of
# each clock group, and the hold buffers.
set report $report_dir/cts_timing.txt
report_clock_latency > $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "cts: $hold_buffers hold buffers"
report_backend_summary cts

write_stage
